# repair on the routed database
# Timing is closed before routing. Slew, capacitance, setup and hold left on
# the wires extracted after detailed routing are repaired here, and only the
# touched nets are routed again.

# ECO process
# The stage runs in an OpenROAD process of its own, started on the detailed
# routes as the router left them, both in the flow and alone. The detailed
# route step's session still holds the global router's routes of every net
# as read from 5_1_grt.odb, and -end_incremental wrote guides for all of
# them, not only for the changed nets: in the flow of commit c6ae370, round 1
# went to the detailed router with 389,436 guides, against 375,453 when the
# same ECO ran alone, and read setup -0.077 ns against -0.010 ns. The router
# has no command to drop those routes, so the step's session writes the
# database, waits for the ECO process, which also runs the rest of the step,
# and ends.
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
if {[[ord::get_db] getChip] ne "NULL"} {
  write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
  exec $openroad -no_init -no_splash -exit -threads $threads [info script] >@ stdout 2>@ stderr
  exit
}

# the detailed route step's own settings
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
puts "eco: $threads threads, corners $::env(CORNERS)"

# Hold is repaired to 0.08 ns. With 0.05 ns the flow of commit c6ae370 ended
# at +0.052 ns on the ECO's own extraction and +0.031 ns at fast in signoff,
# so the later rounds, the reroutes and signoff's extraction took up to
# 0.021 ns of it. After the last round, hold below 0.07 ns at any corner, or
# a slew violation left, gets a round of hold and slew repair alone.
set hold_margin 0.08
set hold_floor 0.07

# The constraints are read after each extraction, not before: each port
# budget counts from a register chosen near the mean clock arrival when the
# constraints are read, and with the constraints read ahead of the wires the
# ECO of commit 99b407d read +0.031 ns of setup at slow where signoff, with
# the same wires, found -0.057 ns on recon_tready's paths.
proc eco_constraints {} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
eco_constraints

# Extraction drops the router's patches (its min-area fixes) from the
# database it runs on: extracted in the stage's own process, the first run
# to GDS left 9,336 Metal2 min-area violations. Each extraction therefore
# runs in a process of its own on a written copy, and only the SPEF comes
# back.
proc eco_extract {label} {
  set base $::env(RESULTS_DIR)/5_eco_$label
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec $::openroad -no_init -no_splash -exit -threads $::threads $base.tcl >@ stdout 2>@ stderr
  file delete -force $base.odb $::env(DESIGN_NAME).totCap
  # The kit's extraction rules are nominal; signoff, like the project's
  # views, takes the slow and fast corners at 1.12 and 0.88 times their
  # capacitance. With the nominal SPEF at both corners the ECO read +0.061 ns
  # of setup where signoff then found -0.480 ns at slow.
  set in [open $base.spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 40 "$base.spef has no *C_UNIT 1 PF line to scale."
    }
    set out [open ${base}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner ${base}_$corner.spef
  }
  eco_constraints
}

# Fanout is not counted here: sta::max_fanout_violation_count ended the
# stage with a segmentation fault in CheckFanouts::check on the extracted
# routed database (OpenROAD 26Q2). repair_design below repairs fanout.
# OpenSTA's slack commands return seconds, printed here in ns.
proc eco_report {label} {
  set line "eco $label:"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.3f ns, TNS %.3f ns, hold %.3f ns;" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts [format "%s %d slew, %d capacitance violations, %d cells" $line \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength [[ord::get_db_block] getInsts]]]
}

eco_extract routed
eco_report routed

# repair
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental

# OpenROAD counts antenna diodes as fanout, and signoff does not. In the first
# run to GDS all 39 nets over the Liberty limit of 8 loads were within it
# without their diodes, and repair_design split them with buf_1 buffers whose
# new wires it could not see: one drove 337 fF at 2.1 ns of slew. Such nets
# are kept from repair_design; repair_timing may still size their drivers.
proc eco_diode_fanout_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
          incr diodes
        }
      }
    }
    if {$loads > 8 && $loads - $diodes <= 8} {
      lappend nets $net
    }
  }
  return $nets
}

# capacitance limits
# repair_design, run on read wires (EST-0027), sees only pin loads, and it
# buffers no macro output. In the flow of commit 99b407d signoff found nine
# drivers over Liberty's max_capacitance at slow: eight SRAM B_DOUT pins (up
# to 83.9 fF against 64) and one buf_1 (305 fF against 300). Each driver
# whose extracted load at slow exceeds a share of its limit is mended here:
# an SRAM output gets a buffer beside its pin, which takes over the loads; a
# standard cell takes the next larger drive of its function. repair_timing
# then repairs the paths through them, and the next extraction checks them.
proc eco_liberty_limits {} {
  set limits {}
  foreach file $::env(SLOW_LIB_FILES) {
    set in [open $file]
    set cell ""
    set pin ""
    set default ""
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*default_max_capacitance\s*:\s*([-0-9.eE+]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> kind name]} {
        # a bus's limit serves its bits, a pin's overrides it
        if {$kind eq "bus" || ![regexp {^(.*)\[} $name -> bus] || $bus ne $pin} {
          set pin $name
        }
      } elseif {[regexp {^\s*max_capacitance\s*:\s*([-0-9.eE+]+)} $line -> value] && $cell ne ""} {
        dict set limits $cell $pin [expr {$value * 1e-12}]
      } elseif {[regexp {^\s*direction\s*:\s*output} $line] && $default ne "" && $cell ne "" &&
                ![dict exists $limits $cell $pin]} {
        dict set limits $cell $pin [expr {$default * 1e-12}]
      }
    }
    close $in
  }
  return $limits
}
set ::eco_limits [eco_liberty_limits]
if {![dict exists $::eco_limits sg13g2_buf_1 X] || ![dict exists $::eco_limits RM_IHPSG13_2P_512x32_c2_bm_bist B_DOUT]} {
  utl::error FLW 41 "eco: no max_capacitance read from SLOW_LIB_FILES for sg13g2_buf_1/X or the SRAM's B_DOUT."
}

proc eco_limit {master mterm} {
  set name [$mterm getName]
  set cell [$master getName]
  foreach key [list $name [regsub {\[.*$} $name ""]] {
    if {[dict exists $::eco_limits $cell $key]} {
      return [dict get $::eco_limits $cell $key]
    }
  }
  return ""
}

set ::eco_buffer_index 0
proc eco_capacitance {macro_share cell_share} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scene [sta::find_scene slow]
  set micron [$block getDbUnitsPerMicron]
  set buffer_master [$db findMaster sg13g2_buf_4]
  set buffered 0
  set resized 0
  set unchecked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set limit [eco_limit $master [$iterm getMTerm]]
      if {$limit eq ""} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        puts "eco: [$inst getName]/[[$iterm getMTerm] getName] not found by the timer, its load not checked"
        incr unchecked
        continue
      }
      set load [[$pin net] capacitance $scene max]
      set share [expr {[$master isBlock] ? $macro_share : $cell_share}]
      if {$load <= $share * $limit} {
        continue
      }
      set label [format "%s/%s, %.1f fF against %.1f" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$load * 1e15}] [expr {$limit * 1e15}]]
      if {[$net isDoNotTouch] || [$inst isDoNotTouch]} {
        puts "eco: $label, left as it is (dont_touch)"
        continue
      }
      if {[$master isBlock]} {
        # a buffer beside the pin, on the side of the macro that the pin faces
        set name "macro_out_buffer_[incr ::eco_buffer_index]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        foreach load_iterm [$net getITerms] {
          if {[$load_iterm isInputSignal]} {
            $load_iterm disconnect
            $load_iterm connect $output
          }
        }
        foreach bterm [$net getBTerms] {
          $bterm disconnect
          $bterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set box [$iterm getBBox]
        set macro_box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gap [expr {15 * $micron}]
        if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
          set y [expr {[$macro_box yMin] - $gap - [$buffer_master getHeight]}]
        } else {
          set y [expr {[$macro_box yMax] + $gap}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco: $label, buffered by $name"
        incr buffered
      } else {
        # the next larger drive of the same function
        if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} {
          puts "eco: $label, no larger drive known"
          continue
        }
        set larger ""
        set larger_drive 0
        foreach lib [$db getLibs] {
          foreach other [$lib getMasters] {
            set other_drive [string range [$other getName] [string length ${base}_] end]
            if {![string match ${base}_* [$other getName]] || ![string is digit -strict $other_drive] ||
                $other_drive <= $drive || ($larger ne "" && $other_drive >= $larger_drive)} {
              continue
            }
            set other_limit [eco_limit $other [$other findMTerm [[$iterm getMTerm] getName]]]
            if {$other_limit ne "" && $load <= $cell_share * $other_limit} {
              set larger $other
              set larger_drive $other_drive
            }
          }
        }
        if {$larger eq ""} {
          puts "eco: $label, no larger drive within the limit"
          continue
        }
        $inst swapMaster $larger
        puts "eco: $label, [$inst getName] resized to [$larger getName]"
        incr resized
      }
    }
  }
  puts "eco: $buffered macro outputs buffered, $resized drivers resized for capacitance, $unchecked outputs not found by the timer"
}

# Slew over a limit on extracted wires, which repair_design does not see
# (EST-0027): in the flow of commit 04062bb one SRAM data input,
# u_slice3.bank_q.memory/A_DIN[16], ended at 0.655 ns against its 0.595 ns
# limit at slow after both rounds. Each pin that the timer reports over its
# limit gets its net's driver at the next larger drive of its function; the
# round's repair_timing and the next extraction then judge the result.
set ::eco_dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
proc eco_slew {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || $iterm eq "" || [set net [$iterm getNet]] eq "NULL"} {
      puts "eco: slew at $name, no net found in the database"
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [[$driver getInst] getName] $name
      }
    }
  }
  set resized 0
  dict for {inst_name pin_name} $drivers {
    set inst [$block findInst $inst_name]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] ||
        ![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} {
      puts "eco: slew at $pin_name, driver $inst_name ([$master getName]) left as it is"
      continue
    }
    set larger ""
    set larger_drive 0
    foreach lib [$db getLibs] {
      foreach other [$lib getMasters] {
        set other_drive [string range [$other getName] [string length ${base}_] end]
        if {[string match ${base}_* [$other getName]] && [string is digit -strict $other_drive] &&
            $other_drive > $drive && ($larger eq "" || $other_drive < $larger_drive) &&
            [lsearch -exact $::eco_dont_use [$other getName]] < 0} {
          set larger $other
          set larger_drive $other_drive
        }
      }
    }
    if {$larger eq ""} {
      puts "eco: slew at $pin_name, driver $inst_name ([$master getName]) has no larger drive"
      continue
    }
    $inst swapMaster $larger
    puts "eco: slew at $pin_name, driver $inst_name resized to [$larger getName]"
    incr resized
  }
  puts "eco: [dict size $drivers] drivers of nets over the slew limit, $resized resized"
}

# Two rounds: the buffers that a round inserts have no extracted wires while
# it repairs, so their nets count as pin loads only. In the first run to GDS
# one round left buf_1 fanout buffers driving up to 420 fF and a setup miss
# of -3.15 ns at signoff; the second round repairs them on extracted wires.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
proc eco_round {round {hold_only 0}} {
  upvar hold_margin hold_margin route_args route_args
  set before [llength [[ord::get_db_block] getInsts]]
  if {$round > 1} {
    global_route -start_incremental
  }
  eco_slew
  if {$hold_only} {
    repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
  } else {
    set kept [eco_diode_fanout_nets]
    foreach net $kept {
      $net setDoNotTouch 1
    }
    puts "eco round $round: [llength $kept] nets over the fanout limit by antenna diodes alone are left to repair_timing"
    eco_capacitance 0.75 0.85
    repair_design_helper
    foreach net $kept {
      $net setDoNotTouch 0
    }
    # Swapped pins leave their nets without extracted parasitics, so the
    # swap looks better than it routes: in the flow of commit 726ca56 two
    # swaps read +0.057 ns on u_readout.ro_b[6] and -0.024 ns once routed
    # and extracted again, in each of three rounds.
    repair_timing -setup_margin 0.05 -hold_margin $hold_margin -repair_tns 100 -match_cell_footprint -skip_pin_swap -verbose
  }
  detailed_placement
  # An incremental route runs 50 rounds against the overflow left unless
  # told otherwise, which took over 17 minutes here.
  global_route -end_incremental -allow_congestion -congestion_iterations 3
  puts "eco round $round: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"

  # The router finds the changed nets by their guides.
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  eco_extract round$round
  eco_report round$round
}

eco_round 1
eco_round 2
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set slew_violations [sta::max_slew_violation_count]
if {$setup < 0.0} {
  puts [format "eco: setup %.3f ns after round 2" $setup]
  eco_round 3
} elseif {$hold < $hold_floor || $slew_violations > 0} {
  puts [format "eco: hold %.3f ns and %d slew violations after round 2 (hold floor %.2f ns)" $hold $slew_violations $hold_floor]
  eco_round 3 1
}

# antenna violations left on input ports
# Diodes did not mend an input port's wire to a hold buffer in the top row:
# fab_in_data[64] in the flow of commit 7f0649b kept a Metal4 ratio of 202.7
# against 200 after ten diodes in three rounds, which all landed away from
# the gate. A buffer beside the pin takes the long wire on its output, whose
# diffusion protects it; on that layout this left no violation.
proc eco_antenna_nets {} {
  set report $::env(REPORTS_DIR)/5_eco_antennas.log
  check_antennas -report_file $report
  set names {}
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $in
  return $names
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers 0
set antenna_nets [eco_antenna_nets]
if {[llength $antenna_nets]} {
  global_route -start_incremental
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach name $antenna_nets {
    set net [$block findNet $name]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
      puts "eco: antenna violation on $name, not an input port net, left"
      continue
    }
    set pin [lindex [[lindex [[lindex $bterms 0] getBPins] 0] getBoxes] 0]
    set buffer [odb::dbInst_create $block $master antenna_port_buffer_$port_buffers]
    set output [odb::dbNet_create $block antenna_port_net_$port_buffers]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: antenna violation on $name, buffered beside its pin"
    incr port_buffers
  }
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_iterations 3
  if {$port_buffers} {
    detailed_route {*}$route_args
    eco_extract antenna
    eco_report antenna
  }
  set left [llength [eco_antenna_nets]]
  if {$left} {
    utl::warn FLW 57 "eco: $left nets still break an antenna rule."
  }
}

# the rest of the detailed route step
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 42 "eco: the design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
