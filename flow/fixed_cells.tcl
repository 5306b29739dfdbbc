# clock cells and fabric stages
# The clock switch, the test muxes, the clk_cfg gate and the forwarded clock
# buffer sit together at the south end of the spine, beside the clock pins,
# so that the paths from the clock ports to the tree root stay short and
# matched. Fabric stage 1 sits under the north pins and stage 2 above the
# south pins, which the placer alone does not do: it sees a chain of two-pin
# nets whose length is the same wherever stage 1 lies.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# rows that start at or below y, from the south
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  return ""
}

# Places the instances row by row, west to east, in a box that starts at
# (x, y) and is width wide, going north (step 1) or south (step -1). The gap
# between two cells is the placement padding on both sides, at least a site.
proc place_block {insts x y width step} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set padding 0
  if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne ""} {
    set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  set gap [expr {max(1, 2 * $padding) * $site_width}]
  set row_height [$site getHeight]
  set x [expr {($x / $site_width) * $site_width}]
  set cursor $x
  foreach inst $insts {
    set inst_width [[$inst getMaster] getWidth]
    if {$cursor + $inst_width > $x + $width} {
      set cursor $x
      set y [expr {$y + $step * $row_height}]
    }
    set row [row_at $y]
    if {$row eq ""} {
      utl::error FLW 20 "No row at y [expr {$y / 1000.0}] for [$inst getName]."
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + $inst_width + $gap}]
  }
}

proc pin_x {names} {
  set sum 0
  foreach name $names {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {$sum / [llength $names]}]
}

proc by_name {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# clock cells, first row of the core beside the clock pins
set clock_cells {}
foreach name {u_switch.full_inv0 u_switch.full_inv1 u_switch.full_nand u_switch.out_nand
              u_switch.hold_nand u_switch.hold_inv1 u_switch.hold_inv0
              u_core_mux.mux u_fab_mux.mux u_core_out.buffer cfg_enable_buffer u_cfg_gate.gate} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 21 "Clock cell $name is missing."
  }
  lappend clock_cells $inst
}
set clock_x [expr {[pin_x {clk_full clk_hold}] - 30 * $site_width}]
place_block $clock_cells $clock_x [$core yMin] [expr {70 * $site_width}] 1

# fabric stages, in bit order under their pins
set north_row [expr {[$core yMax] - $row_height}]
set stage1 [by_name {u_fab_stage1.*}]
set stage2 [by_name {u_fab_stage2.*}]
set fabric_width [expr {round(150.0 * $dbu)}]
set north_x [expr {[pin_x {fab_in_data[0] fab_in_data[143]}] - $fabric_width / 2}]
set south_x [expr {[pin_x {fab_out_data[0] fab_out_data[143]}] - $fabric_width / 2}]
place_block $stage1 $north_x [expr {($north_row - [$core yMin]) / $row_height * $row_height + [$core yMin]}] $fabric_width -1
place_block $stage2 $south_x [expr {[$core yMin] + 4 * $row_height}] $fabric_width 1
puts "fixed: [llength $clock_cells] clock cells, [llength $stage1] and [llength $stage2] fabric registers"
