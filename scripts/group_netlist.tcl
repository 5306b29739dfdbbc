# usage: tclsh scripts/group_netlist.tcl NETLIST OUT_NETLIST MAP [SDF OUT_SDF]
# Copies a flat netlist for Icarus with its standard cells in modules of a few
# hundred, and its SDF with the paths to match. Icarus finds each SDF
# instance by scanning its scope, which takes hours on tens of thousands of
# cells in one scope, and it annotates INTERCONNECT only between cells of one
# scope. Net delays therefore go into the netlist as delayed assignments at
# each cell input, and the SDF keeps the cell delays alone. Escaped names
# become plain ones, because the SDF reader takes no escapes. MAP lists each
# cell's old name, new path and type.
set group_size 300
set output_pins {Y X Q Q_N GCLK L_HI L_LO Z}

if {[llength $argv] != 3 && [llength $argv] != 5} {
  puts stderr "usage: group_netlist.tcl NETLIST OUT_NETLIST MAP \[SDF OUT_SDF\]"
  exit 1
}
lassign $argv netlist out_netlist map_file sdf out_sdf

proc plain {name} {
  regsub -all {[^A-Za-z0-9_$]} [string map {"\\" ""} [string trim $name]] _ name
  return $name
}

proc stop {message} {
  puts stderr "group_netlist: $message"
  exit 1
}

# statements of the netlist
set file [open $netlist]
set text [read $file]
close $file
regsub -all {\(\*.*?\*\)} $text "" text
set end [string last "endmodule" $text]
if {$end < 0} {
  stop "no endmodule in $netlist"
}
set kept {}
set cells {}
set paths [dict create]
set map [open $map_file w]
foreach statement [split [string range $text 0 [expr {$end - 1}]] ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  if {[regexp {^(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name body]} {
    set group [expr {[llength $cells] / $group_size}]
    set instance [plain $name]
    if {[dict exists $paths $instance]} {
      stop "two cells become $instance"
    }
    dict set paths $instance "g$group/$instance"
    puts $map "[string map {"\\" ""} $name] g$group/$instance $cell"
    lappend cells [list $cell $instance $body]
  } elseif {[regexp {^(\w+)\s+(\\\S+)(\s*\(.*)$} $statement -> cell name body] && ![regexp {^(wire|input|output|inout|reg|assign)$} $cell]} {
    # macros stay at the top, under a plain name
    set instance [plain $name]
    dict set paths $instance $instance
    puts $map "[string map {"\\" ""} $name] $instance $cell"
    lappend kept "$cell $instance$body ;"
  } else {
    lappend kept "$statement ;"
  }
}
close $map

# SDF: paths renamed, net delays collected, timing checks left out. The
# macros' bus paths do not annotate in Icarus, so their blocks are left out
# and the longest clock-to-output delay is reported for the macro model.
proc value {triple} {
  set parts [split [string trim $triple "()"] ":"]
  for {set index [expr {[llength $parts] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $parts $index] ne ""} {
      return [lindex $parts $index]
    }
  }
  return 0.0
}

proc new_path {name} {
  set key [plain $name]
  if {[dict exists $::paths $key]} {
    return [dict get $::paths $key]
  }
  return $key
}

proc depth {line} {
  return [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
}

set net_delays [dict create]
set macro_access 0.0
if {$sdf ne ""} {
  set in [open $sdf]
  set out [open $out_sdf w]
  set block {}
  set level 0
  set skip 0
  while {[gets $in line] >= 0} {
    if {$skip > 0} {
      incr skip [depth $line]
      continue
    }
    if {[regexp {^\s*\(TIMINGCHECK} $line]} {
      set skip [depth $line]
      continue
    }
    if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) (\([^)]*\))\s*(\([^)]*\))?} $line -> from to rise fall]} {
      set cut [string last "/" $to]
      set key "[plain [string range $to 0 [expr {$cut - 1}]]]/[string range $to [expr {$cut + 1}] end]"
      if {$fall eq ""} {
        set fall $rise
      }
      dict set net_delays $key [list [value $rise] [value $fall]]
      continue
    }
    if {[regexp {^(\s*\(INSTANCE )([^)]+)(\).*)$} $line -> head name tail]} {
      set line "$head[new_path $name]$tail"
    }

    # each cell block is held until its end
    if {$level == 0 && [regexp {^\s*\(CELL\s*$} $line]} {
      set block [list $line]
      set level [depth $line]
      continue
    }
    if {$level > 0} {
      lappend block $line
      incr level [depth $line]
      if {$level > 0} {
        continue
      }
      set text [join $block "\n"]
      if {[regexp {\(CELLTYPE "sg13g2_} $text] && [string match "*IOPATH*" $text]} {
        puts $out $text
      } elseif {[regexp {\(CELLTYPE "RM_} $text]} {
        foreach {-> rise fall} [regexp -all -inline {\(IOPATH \S*CLK \S*DOUT\S* (\([^)]*\)) (\([^)]*\))} $text] {
          set macro_access [expr {max($macro_access, [value $rise], [value $fall])}]
        }
      }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
}

# groups, with the net delay of each input pin as a delayed assignment
set out [open $out_netlist w]
puts $out "`timescale 1ns/1ps\n"
set instances {}
set used_delays 0
set zero_delays 0
for {set group 0} {$group * $group_size < [llength $cells]} {incr group} {
  set ports [dict create]
  set driven [dict create]
  set wires {}
  set lines {}
  foreach entry [lrange $cells [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] {
    lassign $entry cell instance body
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      if {[string trim $net] eq "" || [regexp {^\s*\d+'[bh]} $net]} {
        lappend pins ".$pin\([string trim $net]\)"
        continue
      }
      if {![dict exists $ports $net]} {
        dict set ports $net "p[dict size $ports]"
      }
      set port [dict get $ports $net]
      if {$pin in $output_pins} {
        dict set driven $net 1
      } elseif {[dict exists $net_delays "$instance/$pin"]} {
        # delays below half a picosecond vanish at the 1 ps resolution
        lassign [dict get $net_delays "$instance/$pin"] rise fall
        dict unset net_delays "$instance/$pin"
        set rise [format %.3f $rise]
        set fall [format %.3f $fall]
        if {$rise != 0 || $fall != 0} {
          set wire "d[llength $wires]"
          lappend wires "  wire $wire;\n  assign #($rise, $fall) $wire = $port;"
          incr used_delays
          set port $wire
        } else {
          incr zero_delays
        }
      }
      lappend pins ".$pin\($port\)"
    }
    lappend lines "  $cell $instance ([join $pins {, }]);"
  }
  set declarations {}
  set connections {}
  dict for {net port} $ports {
    lappend declarations "  [expr {[dict exists $driven $net] ? "output" : "input"}] $port;"
    lappend connections ".$port\($net\)"
  }
  puts $out "module group_$group ([join [dict values $ports] {, }]);"
  puts $out [join $declarations "\n"]
  if {[llength $wires]} {
    puts $out [join $wires "\n"]
  }
  puts $out [join $lines "\n"]
  puts $out "endmodule\n"
  lappend instances "  group_$group g$group ([join $connections {, }]);"
}

puts $out [join $kept "\n"]
puts $out [join $instances "\n"]
puts $out "endmodule"
close $out

puts "group_netlist: [llength $cells] cells in $group modules, $used_delays net delays at cell inputs,\
  $zero_delays under 1 ps, [dict size $net_delays] at ports and macro pins left out"
if {$sdf ne ""} {
  puts "group_netlist: macro clock to output $macro_access ns"
}
