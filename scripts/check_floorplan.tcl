set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/crocus_dre/base"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/2_1_floorplan.odb"}]

set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set utilization_target 52.0
set utilization_tolerance 2.0
set aspect_target 1.5
set aspect_tolerance 0.005
set corridor_range {150.0 190.0}
set spine_range {60.0 80.0}
set fabric_region 160.0
set smallest_gap 5.0
set fabric_registers 288
set core_chains 7

set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flow settings
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# utilization at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_odb
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[[$floorplan_block getCoreArea] dx] * double([[$floorplan_block getCoreArea] dy])}]
set utilization [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of the core at the floorplan, cells and macros, against %.0f%%" $utilization $utilization_target]

# outline
set aspect [expr {[$die dx] / double([$die dy])}]
verdict outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
  [format "die %.2f x %.2f um, %.4f to 1, long side east-west" [microns [$die dx]] [microns [$die dy]] $aspect]

# macros
set macros {}
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  lappend macros $inst
  regexp {slice(\d+)\.bank_([pq])} [$inst getName] -> slice bank
  set box [$inst getBBox]
  set macro($slice,$bank) $inst
  set wanted [expr {$bank eq "p" ? "R0" : "MX"}]
  set origin [$inst getOrigin]
  set on_grid [expr {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict "macro [$inst getName]" [expr {[$inst getOrient] eq $wanted && $on_grid && $inside && [$inst isFixed]}] \
    "[$inst getOrient] (wanted $wanted), at [format {%.3f %.3f} [microns [lindex $origin 0]] [microns [lindex $origin 1]]], [expr {$on_grid ? {on} : {off}}] the grid, [expr {$inside ? {inside} : {outside}}] the core"
}
verdict "macro count" [expr {[llength $macros] == 8}] "[llength $macros] of 8"

# two columns, P above Q across a corridor, rows 2 and 3 back to back
for {set slice 0} {$slice < 4} {incr slice} {
  set p [$macro($slice,p) getBBox]
  set q [$macro($slice,q) getBBox]
  set corridor [microns [expr {[$p yMin] - [$q yMax]}]]
  set lined_up [expr {[$p xMin] == [$q xMin]}]
  verdict "corridor of slice $slice" [expr {$lined_up && $corridor >= [lindex $corridor_range 0] && $corridor <= [lindex $corridor_range 1]}] \
    [format "%.2f um between P and Q, %s" $corridor [expr {$lined_up ? "in line" : "not in line"}]]
}
set west [$macro(0,p) getBBox]
set east [$macro(1,p) getBBox]
set spine [microns [expr {[$east xMin] - [$west xMax]}]]
set spine_middle [microns [expr {([$east xMin] + [$west xMax]) / 2}]]
set columns [expr {[[$macro(2,p) getBBox] xMin] == [$west xMin] && [[$macro(3,p) getBBox] xMin] == [$east xMin]}]
verdict spine [expr {$columns && $spine >= [lindex $spine_range 0] && $spine <= [lindex $spine_range 1]}] \
  [format "%.2f um between the columns" $spine]
set pairs_stacked [expr {[[$macro(0,q) getBBox] yMin] > [[$macro(2,p) getBBox] yMax]}]
verdict "slice pairs" $pairs_stacked "slices 0 and 1 (corridor A) above slices 2 and 3 (corridor B)"

# smallest distance between macros
set smallest 1e9
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set smallest [expr {min($smallest, [microns [expr {max($dx, $dy)}]])}]
  }
}
verdict "macro spacing" [expr {$smallest >= $smallest_gap - 1e-6}] [format "%.3f um at the closest, at least %.1f" $smallest $smallest_gap]

# keep-outs
# No row may enter a macro's halo, and every channel between stacked macros
# that is too narrow for rows must lie under a hard placement blockage.
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set intruding 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$r xMax] > [$m xMin] - $halo_x * $dbu + 1 && [$r xMin] < [$m xMax] + $halo_x * $dbu - 1
        && [$r yMax] > [$m yMin] - $halo_y * $dbu + 1 && [$r yMin] < [$m yMax] + $halo_y * $dbu - 1} {
      incr intruding
    }
  }
}
verdict halos [expr {$intruding == 0}] "$intruding rows inside a $halo_x by $halo_y um halo"

set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
set narrow 0
set covered 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$b yMin] < [$a yMax] || [$b xMin] >= [$a xMax] || [$b xMax] <= [$a xMin]} {
      continue
    }
    set channel [microns [expr {[$b yMin] - [$a yMax]}]]
    if {$channel >= 2 * $halo_y + 10.0} {
      continue
    }
    incr narrow
    foreach box $hard {
      if {[$box yMin] <= [$a yMax] && [$box yMax] >= [$b yMin] && [$box xMin] <= max([$a xMin], [$b xMin]) && [$box xMax] >= min([$a xMax], [$b xMax])} {
        incr covered
        break
      }
    }
  }
}
verdict "narrow channels" [expr {$narrow > 0 && $covered == $narrow}] "$covered of $narrow channels too narrow for rows lie under a hard blockage"
set spine_soft 0
foreach box $soft {
  if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]} {
    incr spine_soft
  }
}
verdict "spine blockages" [expr {$spine_soft >= 4}] "$spine_soft soft blockages in the spine beside the macros"

# pins by interface
proc edge_of {bterm} {
  upvar die die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  foreach {side distance} [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                               south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]] {
    if {$distance <= 1000} {
      return [list $side $x $y $layer]
    }
  }
  return [list inside $x $y $layer]
}

set sides {
  west {desc_* recon_* axil_* cfg_*}
  east {cmd_* cpl_*}
  north {fab_in_data*}
  south {fab_out_data* clk_* rst_* hold_* test_mode scan_*}
}
set misplaced {}
set wrong_layer {}
set unplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    continue
  }
  lassign [edge_of $bterm] side x y layer
  set pin_side($name) $side
  set pin_x($name) [microns $x]
  set pin_y($name) [microns $y]
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side, wanted $wanted)"
  }
  set layer_wanted [expr {$side in {west east} ? "Metal3" : "Metal2"}]
  if {$layer ne $layer_wanted} {
    lappend wrong_layer "$name ($layer)"
  }
}
verdict "pin sides" [expr {$unplaced == 0 && [llength $misplaced] == 0}] \
  "[expr {$pins - $unplaced - [llength $misplaced]}] of $pins pins on their interface's edge [lrange $misplaced 0 5]"
verdict "pin layers" [expr {[llength $wrong_layer] == 0}] "horizontal pins on Metal3, vertical on Metal2 [lrange $wrong_layer 0 5]"

# data pins level with their corridors, the fabric bus centred on the spine
proc span {names} {
  upvar pin_y pin_y
  set values {}
  foreach name $names {
    lappend values $pin_y($name)
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
foreach {bus low high pair} {recon_tdata 0 63 0 recon_tdata 64 127 2 cpl_tdata 0 63 0 cpl_tdata 64 127 2} {
  lassign [span [bus $bus $low $high]] bottom top
  set corridor_bottom [microns [[$macro($pair,q) getBBox] yMax]]
  set corridor_top [microns [[$macro($pair,p) getBBox] yMin]]
  verdict "$bus\[$high:$low\]" [expr {$bottom >= $corridor_bottom && $top <= $corridor_top}] \
    [format "pins from %.1f to %.1f um, corridor from %.1f to %.1f um" $bottom $top $corridor_bottom $corridor_top]
}
foreach bus {fab_in_data fab_out_data} {
  set xs {}
  foreach name [bus $bus 0 143] {
    lappend xs $pin_x($name)
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  verdict $bus [expr {$high - $low <= $fabric_region && abs(($low + $high) / 2 - $spine_middle) <= 10.0}] \
    [format "%.1f um wide, centred %.1f um from the spine" [expr {$high - $low}] [expr {($low + $high) / 2 - $spine_middle}]]
}

# scan chains
# Each chain is traced from its scan_in port through the scan data inputs
# and outputs of its registers, past buffers, inverters and the delay cells
# of hold repair, to scan_out.
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
    || [string match sg13g2_dlygate* $name]}]
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
# whether a net comes from the test_mode port, through repeaters
proc from_test_mode {net} {
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_mode"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
# The chain's end passes to scan_out through the AND with test_mode that
# holds scan_out low outside test mode.
proc next_on_chain {net} {
  set visited {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[lsearch -exact $visited $net] >= 0} {
      continue
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list register $inst]
      }
      if {[$iterm isInputSignal] && ([is_repeater $inst] || ([string match sg13g2_and2_* [[$inst getMaster] getName]]
          && [[$iterm getMTerm] getName] eq "A" && [from_test_mode [[$inst findITerm B] getNet]]))} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list end ""]
}

set scan_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
  }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set fabric 0
  set ending ""
  while {1} {
    lassign [next_on_chain $net] kind object
    if {$kind ne "register"} {
      set ending [expr {$kind eq "port" ? $object : "nothing"}]
      break
    }
    incr length
    if {[clock_root $object] ne "" && [[clock_root $object] getName] eq "u_fab_mux.mux"} {
      incr fabric
    }
    set last $object
    set net [[$object findITerm Q] getNet]
    if {$length > $scan_registers} {
      set ending "a loop"
      break
    }
  }
  incr chained $length
  set closed [expr {$ending eq "scan_out\[$chain\]"}]
  if {$chain == 7} {
    verdict "chain 7" [expr {$closed && $length == $fabric_registers && $fabric == $length}] \
      "$length registers, $fabric of them fabric stages, ends at $ending"
  } else {
    lappend core_lengths $length
    verdict "chain $chain" [expr {$closed && $fabric == 0 && $length > 0}] \
      "$length core registers, ends at $ending"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict "chain balance" [expr {$spread <= 1}] "chains 0 to 6 differ by $spread registers"
verdict "chain coverage" [expr {$chained == $scan_registers}] "$chained of $scan_registers scan registers on a chain"

# registers that must stay out of the chains
set scanned_out {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm SCD] ne "NULL" && ([string match u_switch.* $name] || [string match *.stage1* $name])} {
    lappend scanned_out $name
  }
  if {[string match *.stage1* $name] && [$inst findITerm Q] ne "NULL"} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend scanned_out [[$iterm getInst] getName]
      }
    }
  }
}
verdict "unscanned registers" [expr {[llength $scanned_out] == 0}] \
  "clock switch and synchronizer stages are off the chains [lrange $scanned_out 0 5]"

# routing layers
set top [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set bottom [$tech findLayer [dict get $settings MIN_ROUTING_LAYER]]
verdict "routing layers" [expr {[$top getName] eq "TopMetal1" && [$bottom getName] eq "Metal2" && [$block getMaxRoutingLayer] == [$top getRoutingLevel]}] \
  "signals from [$bottom getName] to [$top getName], the database's top routing level [$block getMaxRoutingLayer]"

set high_shapes 0
set supply_pins {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        incr high_shapes
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins [$bterm getName] [[$box getTechLayer] getName]
      }
    }
  }
}
verdict "top layers" [expr {$high_shapes == 0}] "$high_shapes shapes above [$top getName]"
verdict "supply pins" [expr {[dict size $supply_pins] == 2 && [lsort -unique [dict values $supply_pins]] eq "TopMetal1"}] \
  "supply pins [dict keys $supply_pins] on [lsort -unique [dict values $supply_pins]]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
