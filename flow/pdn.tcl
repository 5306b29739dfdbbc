# supply nets
# global_connect skips instances marked dont_touch, so the marks are lifted
# while the supply pins are joined.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

foreach inst $kept {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails along the rows, Metal5 stripes east-west and TopMetal1 stripes
# north-south. The rails join TopMetal1 through via stacks, so each Metal5
# stripe lies between two rails, where it blocks none of them. The TopMetal1
# stripes are the block's supply pins, joined by the chip's TopMetal2 straps
# where they cross.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set row_height 3.78
set pitch [expr {20 * $row_height}]
set top_width 3.2
set top_spacing 4.0

# The rows in the spine are too short to reach two stripes 37.8 um apart, so
# the TopMetal1 stripes come in VDD and VSS pairs and one pair runs up the
# middle of the spine.
set die_middle [expr {[[$block getDieArea] xCenter] / double($dbu)}]
set spine_west $core_x
set spine_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) < $die_middle} {
    set spine_west [expr {max($spine_west, [$box xMax] / double($dbu))}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin] / double($dbu))}]
  }
}
set spine [expr {($spine_west + $spine_east) / 2}]
# Every TopMetal1 track over the macros is needed for north-south signals, so
# the TopMetal1 pairs stand twice as far apart as the Metal5 stripes.
set top_pitch [expr {2 * $pitch}]
set top_offset [expr {fmod($spine - $core_x - ($top_width + $top_spacing) / 2, $top_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing [expr {2 * $row_height - 2.0}] \
  -pitch $pitch -offset [expr {4.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4 and
# are joined by the Metal5 stripes that cross them.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}
