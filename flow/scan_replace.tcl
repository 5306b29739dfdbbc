set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# Buffers and inverters pass a signal on unchanged for this purpose.
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

# the register whose output reaches this net through repeaters
proc source_register {net} {
  while {$net ne "NULL"} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      return ""
    }
    if {[is_register $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set excluded [dict create]

# clock switch
foreach inst [$block getInsts] {
  if {[string match u_switch.* [$inst getName]] && [is_register $inst]} {
    dict set excluded [$inst getName] "clock switch"
  }
}

# synchronizer stages
# The first stages are the wrappers' stage1 registers, and each drives its
# second stage alone.
foreach inst [$block getInsts] {
  if {![string match *.stage1* [$inst getName]] || ![is_register $inst]} {
    continue
  }
  dict set excluded [$inst getName] "synchronizer"
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      dict set excluded [[$iterm getInst] getName] "synchronizer"
    }
  }
}

# reset release registers
# A register that drives an asynchronous reset, and each register that feeds
# it, would reset part of a chain while it shifts.
set pending {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  set source [source_register [$reset getNet]]
  if {$source ne ""} {
    lappend pending $source
  }
}
while {[llength $pending]} {
  set pending [lassign $pending inst]
  if {[dict exists $excluded [$inst getName]]} {
    continue
  }
  dict set excluded [$inst getName] "reset release"
  set source [source_register [[$inst findITerm D] getNet]]
  if {$source ne ""} {
    lappend pending $source
  }
}

# falling-edge registers, built as a rising-edge register behind an inverter
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $excluded [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set clock_driver [driver_of $clock_net]
  if {$clock_driver ne "" && [string match sg13g2_inv_* [[$clock_driver getMaster] getName]]} {
    dict set excluded [$inst getName] "falling edge"
  }
}

# replacement
# Scan data inputs stay open until the chains are stitched after global
# placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master] || [dict exists $excluded $name]} {
    continue
  }

  $inst rename "$name.plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst

  [$twin findITerm SCE] connect $scan_enable
  incr replaced
}

puts "Scan: $replaced registers replaced, [dict size $excluded] left out"
foreach reason {"clock switch" "synchronizer" "reset release" "falling edge"} {
  set names [lsort [dict keys [dict filter $excluded value $reason]]]
  puts "Scan: [llength $names] left out as $reason: $names"
}
