set_dont_touch [get_cells {u_cfg_gate.gate u_core_out.buffer}]

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 3
repair_timing_helper
detailed_placement
