# clk_cfg and fabric trees onto the core register mean
# This reconnects the clk_cfg gate, so it runs before the gate is kept again.
source $::env(FLOW_DIR)/cts_balance.tcl

set_dont_touch [get_cells {u_cfg_gate.gate u_core_out.buffer}]

# The clock switch's enable registers, which drive its gating NANDs, are kept
# again too (flow/dont_touch.tcl kept them from the floorplan on).
foreach pin {u_switch.full_nand/B u_switch.hold_nand/B} {
  set drivers [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    utl::error FLW 70 "$pin has [llength $drivers] drivers."
  }
  set register [get_cells -of_objects $drivers]
  set master [[[ord::get_db_block] findInst [get_full_name $register]] getMaster]
  if {![$master isSequential]} {
    utl::error FLW 71 "$pin is not driven by a register."
  }
  set_dont_touch $register
}

# synchronizer stages on one leaf
set block [ord::get_db_block]
set split {}
set checked 0
foreach first [$block getInsts] {
  if {![string match {*.stage1$*} [$first getName]] || ![[$first getMaster] isSequential]} {
    continue
  }
  set output [[$first findITerm Q] getNet]
  set first_leaf [[$first findITerm CLK] getNet]
  if {$output eq "NULL" || $first_leaf eq "NULL"} {
    lappend split "[$first getName] has no output or no clock"
    continue
  }
  foreach iterm [$output getITerms] {
    set second [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [[$second getMaster] isSequential]} {
      set second_leaf [[$second findITerm CLK] getNet]
      incr checked
      if {$second_leaf eq "NULL"} {
        lappend split "[$second getName] has no clock"
      } elseif {$first_leaf ne $second_leaf} {
        lappend split "[$first getName] on [$first_leaf getName], [$second getName] on [$second_leaf getName]"
      }
    }
  }
}
if {$checked == 0} {
  utl::error FLW 53 "No synchronizer stages found to check."
}
if {[llength $split]} {
  utl::error FLW 52 "Synchronizer stages on different clock leaves: [join $split {; }]"
}
utl::info FLW 54 "$checked synchronizers with both stages on one clock leaf"

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3
repair_timing_helper
detailed_placement
