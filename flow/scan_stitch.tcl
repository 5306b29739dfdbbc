set block [ord::get_db_block]
set band 20.0
set core_chains 7
set fabric_chain 7

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# the instance at the root of a net, through buffers and inverters
proc root_of {net} {
  set inst [driver_of $net]
  while {$inst ne "" && [is_repeater $inst]} {
    set inst [driver_of [[input_of $inst] getNet]]
  }
  return $inst
}

proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A register has a reset when its RESET_B comes from logic, not from a tie
# cell.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set root [root_of [$iterm getNet]]
  return [expr {$root ne "" && ![string match sg13g2_tie* [[$root getMaster] getName]]}]
}

# Each chain ends on a register with a reset. The nearest such register
# before the end moves to the end. (A register with a reset may still load
# unknown data after the resets, so scan_out is also gated below.)
proc end_on_reset {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {[has_reset $inst]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  utl::warn FLW 30 "A scan chain has no register with a reset to end on."
  return $order
}

# A chain starts and ends at the south edge, where the scan ports are. It
# climbs the west half of its registers in bands and comes back down the
# east half.
proc chain_order {registers} {
  upvar band band
  set placed {}
  foreach inst $registers {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {int($y / $band)}]
      if {$side eq "east"} {
        set row [expr {-$row}]
      }
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    # Band first, then along the band: lsort is stable, so the key applied
    # last is the primary one.
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# scan registers by tree
set fabric {}
set core {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [root_of [[$inst findITerm CLK] getNet]]
  if {$root ne "" && [$root getName] eq "u_fab_mux.mux"} {
    lappend fabric $inst
  } else {
    lappend core $inst
  }
}

# Chain 7 holds the fabric stages, which have their own tree. Chains 0 to 6
# share the core and clk_cfg registers evenly, in strips from west to east.
set chains [dict create $fabric_chain [end_on_reset [chain_order $fabric]]]
set by_x {}
foreach inst $core {
  lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set by_x [lsort -real -index 1 $by_x]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set strip {}
  foreach entry [lrange $by_x $first $last] {
    lappend strip [lindex $entry 0]
  }
  dict set chains $chain [end_on_reset [chain_order $strip]]
}

# A buffer between a scan port and the chain, made in the database: the
# resizer's insert_buffer leaves the estimated parasitics of this stage
# inconsistent (EST-0104 when the stage writes its database). Detailed
# placement legalizes it at the register that it serves.
proc scan_port_buffer {name input output near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 43 "$name put between its scan port and the chain."
}

# test_mode for the scan_out gates: a buffer of its own behind the port
# buffer, whose net the resizer may buffer. The net behind the port buffer
# is kept from the resizer (flow/dont_touch.tcl), which also refuses a new
# pin on it: the buffer joins it and the mark is restored.
set test_mode_port_net [[$block findBTerm test_mode] getNet]
set test_mode_source $test_mode_port_net
set test_mode_near ""
foreach iterm [$test_mode_port_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set test_mode_near [$iterm getInst]
    set test_mode_source [[output_of $test_mode_near] getNet]
    break
  }
}
set test_mode_net [odb::dbNet_create $block scan_out_test_mode]
set test_mode_gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_out_test_mode_buffer]
set kept [$test_mode_source isDoNotTouch]
$test_mode_source setDoNotTouch 0
[$test_mode_gate_buffer findITerm A] connect $test_mode_source
$test_mode_source setDoNotTouch $kept
[$test_mode_gate_buffer findITerm X] connect $test_mode_net
if {$test_mode_near ne ""} {
  lassign [$test_mode_near getLocation] x y
} else {
  set box [lindex [[$block findBTerm test_mode] getBPins] 0]
  set box [$box getBBox]
  set x [$box xMin]
  set y [$box yMin]
}
$test_mode_gate_buffer setLocation $x $y
$test_mode_gate_buffer setPlacementStatus PLACED

# Each chain's end passes to scan_out through an AND with test_mode, so that
# scan_out stays low outside test mode, as the RTL's tie gives it, whatever
# the last register holds: a chain may end on a register that loads SRAM
# read data, which is unknown after the resets.
proc scan_out_gate {chain net test_mode_net near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set gate [odb::dbInst_create $block $master scan_out${chain}_gate]
  set gated [odb::dbNet_create $block scan_out${chain}_gated]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated
  lassign [$near getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gated
}

# stitching
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
dict for {chain registers} [lsort -stride 2 -integer [dict get $chains]] {
  # the net that scan_in drives, past any port buffer
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $port_net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      set net [[output_of [$iterm getInst]] getNet]
    }
  }
  set in_buffered [expr {$net ne $port_net}]

  foreach inst $registers {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
  }

  # scan_out was tied low, possibly through a port buffer
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$sink getNet]
  set driver [driver_of $tie_net]
  while {$driver ne "" && [is_repeater $driver]} {
    set sink [input_of $driver]
    set tie_net [$sink getNet]
    set driver [driver_of $tie_net]
  }
  set out_buffered [expr {$sink ne [$block findBTerm "scan_out\[$chain\]"]}]
  set net [scan_out_gate $chain $net $test_mode_net [lindex $registers end]]
  $sink disconnect
  $sink connect $net
  if {$driver ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }

  # The port buffers of global placement went in while scan_in was unread
  # and scan_out tied, so some scan ports have none, and a scan_out port then
  # shares the last register's functional net. Each such port gets its own.
  if {!$in_buffered} {
    set first [lindex $registers 0]
    set chain_net [odb::dbNet_create $block "scan_in${chain}_buffered"]
    [$first findITerm SCD] connect $chain_net
    scan_port_buffer scan_in${chain}_buffer $port_net $chain_net $first
  }
  if {!$out_buffered} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [odb::dbNet_create $block "scan_out${chain}_port"]
    $port disconnect
    $port connect $port_net
    scan_port_buffer scan_out${chain}_buffer $net $port_net [lindex $registers end]
  }

  puts "Scan: chain $chain has [llength $registers] registers"
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $registers]"
  foreach inst $registers {
    puts $report "  [$inst getName]"
  }
}
close $report
