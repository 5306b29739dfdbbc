# clk_cfg and fabric trees onto the core register mean
# This reconnects the clk_cfg gate, so it runs before the gate is kept again.
source $::env(FLOW_DIR)/cts_balance.tcl

set_dont_touch [get_cells {u_cfg_gate.gate u_core_out.buffer}]

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3
repair_timing_helper
detailed_placement
