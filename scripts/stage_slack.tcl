# worst setup and hold of one flow stage's database, at slow and fast, on the
# same estimates and constraints as the flow: placement estimates for the
# clock-tree stage, global-route estimates for the global-route stage
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(PLATFORM_DIR) $platform
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $srams/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $srams/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(STAGE_ODB)
source flow/set_rc.tcl

set ::env(SDC_SCAN_FREE) 1
set ::clock_tree_built 1
switch $::env(STAGE_ESTIMATE) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    if {![grt::have_routes]} {
      error "$::env(STAGE_ODB) holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  default {
    error "STAGE_ESTIMATE is placement or global_route"
  }
}
source flow/sdc/full.sdc
set_propagated_clock [all_clocks]

set line "$::env(STAGE_LABEL):"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  append line [format " %s setup %.3f ns, TNS %.3f ns, hold %.3f ns;" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
puts $line
