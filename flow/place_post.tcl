# after global placement: the density screens go, then the chains are stitched
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 2} {
  utl::error FLW 41 "Expected two density screens after global placement, found $removed."
}
source $::env(FLOW_DIR)/scan_stitch.tcl

# core reset branch for the port registers
source $::env(FLOW_DIR)/place_reset.tcl
