set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
set site_width 0.48

set spine 70.0
set corridor 170.0
set gap 5.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc microns {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

proc snap {value step} {
  upvar dbu dbu
  set units [expr {round($step * $dbu)}]
  return [expr {round($value * $dbu / $units) * $units / double($dbu)}]
}

# macros by master, slice and bank by instance name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  if {![regexp {slice(\d+)\.bank_([pq])} [$inst getName] -> slice bank]} {
    utl::error FLW 10 "[$inst getName] is not a bank macro of a slice."
  }
  dict set macros $slice $bank $inst
}
if {[dict size $macros] != 4} {
  utl::error FLW 11 "Found the macros of [dict size $macros] slices, expected 4."
}

set master [[dict get $macros 0 p] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# field in the middle of the core
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

set field_width [expr {2 * $width + $spine}]
set field_height [expr {4 * $height + 2 * $corridor + $gap}]
set field_x [expr {$core_x + ($core_width - $field_width) / 2}]
set field_y [snap [expr {$core_y + ($core_height - $field_height) / 2}] $grid]

# Each slice's P macro (R0, pins down) faces its Q macro (MX, pins up) across
# the corridor that holds the slice's logic, with the bits in line. Slices 0
# and 1 share corridor A above slices 2 and 3 in corridor B, so that rows 2
# and 3 stand back to back across the gap.
dict for {slice banks} $macros {
  set column [expr {$slice % 2}]
  set pair [expr {$slice / 2}]
  set x [snap [expr {$field_x + $column * ($width + $spine)}] $site_width]
  set q_y [expr {$field_y + (1 - $pair) * (2 * $height + $corridor + $gap)}]
  set p_y [expr {$q_y + $height + $corridor}]

  foreach {bank y orientation} [list p $p_y R0 q $q_y MX] {
    set inst [dict get $banks $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# channels between macros
# A channel too narrow for rows once the halos are taken off gets a placement
# blockage. The spine between the columns stays free of logic as far as the
# placer allows, for the fabric bus and the core clock trunk.
set narrowest_rows 10.0

proc blockage {x_low y_low x_high y_high soft} {
  upvar block block dbu dbu
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

set boxes {}
dict for {slice banks} $macros {
  dict for {bank inst} $banks {
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

foreach first $boxes {
  lassign $first x1_low y1_low x1_high y1_high
  foreach second $boxes {
    lassign $second x2_low y2_low x2_high y2_high
    set x_overlap [expr {min($x1_high, $x2_high) - max($x1_low, $x2_low)}]
    set y_overlap [expr {min($y1_high, $y2_high) - max($y1_low, $y2_low)}]

    # second above first
    if {$x_overlap > 0 && $y2_low >= $y1_high} {
      set channel [expr {$y2_low - $y1_high}]
      if {$channel - 2 * $halo_y < $narrowest_rows} {
        blockage [expr {max($x1_low, $x2_low)}] $y1_high [expr {min($x1_high, $x2_high)}] $y2_low 0
      }
    }

    # second east of first
    if {$y_overlap > 0 && $x2_low >= $x1_high} {
      set channel [expr {$x2_low - $x1_high}]
      set soft [expr {$channel - 2 * $halo_x >= $narrowest_rows}]
      blockage $x1_high [expr {max($y1_low, $y2_low)}] $x2_low [expr {min($y1_high, $y2_high)}] $soft
    }
  }
}
