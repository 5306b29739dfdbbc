# timing ECO on the routed database
# Runs after detailed routing. Slack is read from wires extracted at both
# corners; where setup or hold is still missed, timing is repaired in place,
# the touched nets are routed again, and slack is read once more.

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc eco_extract {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_$label.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete -force $::env(DESIGN_NAME).totCap
}

proc eco_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label \
    $setup [sta::total_negative_slack_cmd max] $hold]
  return [list $setup $hold]
}

eco_extract routed
lassign [eco_slack routed] setup hold

if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair"
  return
}

# repair on the extracted wires
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin 0.02 -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
global_route -end_incremental

# The router finds the changed nets by their guides.
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

eco_extract repaired
eco_slack repaired
