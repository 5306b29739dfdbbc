# clk_cfg and fabric trees onto the core register mean
# This reconnects the clk_cfg gate, so it runs before the gate is kept again.
source $::env(FLOW_DIR)/cts_balance.tcl

set_dont_touch [get_cells {u_cfg_gate.gate u_core_out.buffer}]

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
