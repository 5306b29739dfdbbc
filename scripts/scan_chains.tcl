# usage: tclsh scripts/scan_chains.tcl NETLIST OUT [CHAIN_REPORT]
# OUT has a line per chain (chain, registers, inversion), then its registers
# from scan_in to scan_out.
set chains 8
set output_pins {Y X Q Q_N GCLK L_HI L_LO Z}

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: scan_chains.tcl NETLIST OUT \[CHAIN_REPORT\]"
  exit 1
}
lassign $argv netlist out_file report_file

set problems 0
proc problem {message} {
  incr ::problems
  if {$::problems <= 20} {
    puts "scan_chains: $message"
  }
}

proc net_name {text} {
  return [string map {"\\" ""} [string trim $text]]
}

# cells and drivers
set file [open $netlist]
set text [read $file]
close $file
regsub -all {\(\*.*?\*\)} $text "" text

set driver [dict create]
set cell_of [dict create]
set pins_of [dict create]
set scan_registers {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    dict set driver [net_name $left] [list assign [net_name $right]]
    continue
  }
  if {![regexp {^(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name body]} {
    continue
  }
  set name [net_name $name]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [net_name $net]
    dict set pins $pin $net
    if {$pin in $output_pins && $net ne ""} {
      dict set driver $net [list $name $pin]
    }
  }
  dict set cell_of $name $cell
  dict set pins_of $name $pins
  if {[dict exists $pins SCD]} {
    lappend scan_registers $name
  }
}

# the net that a buffer chain or an assignment starts from
proc source_of {net} {
  set inversions 0
  for {set step 0} {$step < 100} {incr step} {
    if {![dict exists $::driver $net]} {
      return [list $net $inversions ""]
    }
    lassign [dict get $::driver $net] name pin
    if {$name eq "assign"} {
      set net $pin
      continue
    }
    set cell [dict get $::cell_of $name]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $cell -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [dict get [dict get $::pins_of $name] A]
      continue
    }

    # the gate that holds scan_out low outside test mode passes the chain's
    # end on its other input
    if {[regexp {^sg13g2_and2_} $cell]} {
      set gate_pins [dict get $::pins_of $name]
      if {[lindex [source_of [dict get $gate_pins B]] 0] eq "test_mode"} {
        set net [dict get $gate_pins A]
        continue
      }
    }

    # a lockup latch passes the bit on within the same shift
    if {[regexp {^sg13g2_dl[hl]} $cell]} {
      set net [dict get [dict get $::pins_of $name] D]
      continue
    }
    return [list $net $inversions $name]
  }
  return [list $net $inversions ""]
}

# chains, traced backwards
set chained [dict create]
set out [open $out_file w]
set orders [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  set inversions 0
  set net "scan_out\[$chain\]"
  while 1 {
    lassign [source_of $net] net steps name
    incr inversions $steps
    if {$net eq "scan_in\[$chain\]"} {
      break
    }
    if {$name eq "" || ![dict exists [dict get $pins_of $name] SCD]} {
      problem "chain $chain: $net is driven by [expr {$name eq "" ? "nothing" : "[dict get $cell_of $name] $name"}], not a scan register or scan_in\[$chain\]"
      set order {}
      break
    }
    if {[dict exists $chained $name]} {
      problem "chain $chain: $name is reached twice"
      set order {}
      break
    }
    dict set chained $name $chain
    if {[lindex [dict get $driver $net] 1] eq "Q_N"} {
      incr inversions
    }
    set pins [dict get $pins_of $name]
    if {[lindex [source_of [dict get $pins SCE]] 0] ne "scan_en"} {
      problem "chain $chain: SCE of $name is not on scan_en"
    }
    set order [linsert $order 0 $name]
    set net [dict get $pins SCD]
  }
  if {[llength $order] == 0} {
    problem "chain $chain has no scan register"
  }
  dict set orders $chain $order
  puts $out "chain $chain [llength $order] [expr {$inversions % 2}]"
  foreach name $order {
    puts $out "  $name"
  }
}
close $out

foreach name $scan_registers {
  if {![dict exists $chained $name]} {
    problem "scan register $name is on no chain"
  }
}

# the flow's own account of the chains
if {$report_file ne ""} {
  set file [open $report_file]
  set chain ""
  set listed [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> chain count]} {
      dict set listed $chain [list $count {}]
    } elseif {$chain ne "" && [string trim $line] ne ""} {
      lassign [dict get $listed $chain] count names
      dict set listed $chain [list $count [concat $names [list [net_name $line]]]]
    }
  }
  close $file
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $listed $chain]} {
      problem "chain $chain is not in $report_file"
      continue
    }
    lassign [dict get $listed $chain] count names
    set order [dict get $orders $chain]
    if {$count != [llength $order]} {
      problem "chain $chain: $report_file gives $count registers, the netlist [llength $order]"
    } elseif {$names ne $order} {
      problem "chain $chain: the order differs from $report_file"
    }
  }
}

set total 0
dict for {chain order} $orders {
  incr total [llength $order]
}
puts "scan_chains: $total of [llength $scan_registers] scan registers on $chains chains, $problems problems"
exit [expr {$problems > 0}]
