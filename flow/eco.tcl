# repair on the routed database
# The repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR): its
# incremental routes took over 40 minutes here, and global-route parasitics
# read setup about 0.6 ns worse than extracted wires. Slew, capacitance,
# setup and hold are repaired here instead, on wires extracted after detailed
# routing, and only the touched nets are routed again.

# The detailed routes as the router left them, so that this stage can be
# run again on its own while it is worked on.
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# The flow erases HOLD_SLACK_MARGIN before this stage; the clock-tree stage's
# margin (flow/config.mk) is repeated here.
set hold_margin 0.05

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_init -no_splash -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
    $base.tcl >@ stdout 2>@ stderr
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
}

# Fanout is not counted here: sta::max_fanout_violation_count ended the
# stage with a segmentation fault in CheckFanouts::check on the extracted
# routed database (OpenROAD 26Q2). repair_design below repairs fanout.
# OpenSTA's slack commands return seconds, printed here in ns.
proc eco_report {label} {
  puts [format "eco %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d slew, %d capacitance violations" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

eco_extract routed
eco_report routed

# repair
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental

# synchronizer stages on different clock leaves
# The net between two synchronizer stages is kept as it is, so hold repair
# cannot pad it. Where the stages hang on different leaves of the tree, the
# first stage moves to the second stage's leaf and a register from that leaf
# takes its place, which keeps every leaf's fanout.
set block [ord::get_db_block]
set stages {}
foreach inst [$block getInsts] {
  if {[string match *stage1* [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
    lappend stages $inst
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      lappend stages [$iterm getInst]
    }
  }
}
set swapped 0
foreach first [$block getInsts] {
  if {![string match *stage1* [$first getName]] || ![[$first getMaster] isSequential] ||
      [$first findITerm Q] eq "NULL" || [$first findITerm CLK] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set second [[lindex $loads 0] getInst]
  set first_clock [$first findITerm CLK]
  set second_clock [$second findITerm CLK]
  if {$second_clock eq "NULL"} {
    continue
  }
  set first_leaf [$first_clock getNet]
  set second_leaf [$second_clock getNet]
  if {$first_leaf eq $second_leaf} {
    continue
  }
  set partner ""
  foreach iterm [$second_leaf getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] &&
        [lsearch -exact $stages $inst] < 0 && ![$inst isDoNotTouch]} {
      set partner $iterm
      break
    }
  }
  if {$partner eq ""} {
    puts "eco: no register to trade on the leaf of [$second getName]"
    continue
  }
  set kept [$first isDoNotTouch]
  $first setDoNotTouch 0
  $first_clock disconnect
  $partner disconnect
  $first_clock connect $second_leaf
  $partner connect $first_leaf
  $first setDoNotTouch $kept
  foreach net [list $first_leaf $second_leaf] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [$first getName] moved to the clock leaf of [$second getName], [[$partner getInst] getName] to [$first_leaf getName]"
  incr swapped
}
puts "eco: $swapped synchronizer stages moved"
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

# Two rounds: the buffers that a round inserts have no extracted wires while
# it repairs, so their nets count as pin loads only. In the first run to GDS
# one round left buf_1 fanout buffers driving up to 420 fF and a setup miss
# of -3.15 ns at signoff; the second round repairs them on extracted wires.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
proc eco_round {round} {
  upvar hold_margin hold_margin route_args route_args
  set before [llength [[ord::get_db_block] getInsts]]
  if {$round > 1} {
    global_route -start_incremental
  }
  set kept [eco_diode_fanout_nets]
  foreach net $kept {
    $net setDoNotTouch 1
  }
  puts "eco round $round: [llength $kept] nets over the fanout limit by antenna diodes alone are left to repair_timing"
  repair_design_helper
  foreach net $kept {
    $net setDoNotTouch 0
  }
  repair_timing -setup_margin 0.03 -hold_margin $hold_margin -repair_tns 100 -match_cell_footprint -verbose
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
