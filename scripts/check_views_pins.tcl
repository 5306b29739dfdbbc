# usage: CHECK_VIEWS=DIR openroad -exit -no_splash scripts/check_views_pins.tcl
# The abstract LEF, read beside the kit's technology LEF, against the pin
# order file and the netlist's ports.
set design crocus_dre
set views $::env(CHECK_VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc result {ok item {details {}}} {
  set line [format "%-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $item]
  if {[llength $details]} {
    append line ": [join [lrange $details 0 7] {, }]"
    if {[llength $details] > 8} {
      append line " and [expr {[llength $details] - 8}] more"
    }
  }
  puts $line
}

# technology, cells and the block
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  result 0 "lef: no macro $design in $views/$design.lef"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]

# LEF pins, with the side and layer of each shape
array set lef_side {}
array set lef_layer {}
array set lef_centre {}
set power {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend power $name
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0} {
        set side west
      } elseif {[$box xMax] >= $width} {
        set side east
      } elseif {[$box yMax] >= $height} {
        set side north
      } elseif {[$box yMin] <= 0} {
        set side south
      } else {
        set side inside
      }
      lappend lef_side($name) $side
      lappend lef_layer($name) [[$box getTechLayer] getName]
      lappend lef_centre($name) [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set lef_pins [lsort [array names lef_side]]
result [expr {[llength $lef_pins] > 0}] "lef: [llength $lef_pins] signal pins, supply pins [lsort $power]"

# pin order file
array set order_side {}
array set order_layer {}
array set order_centre {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set csv [open $views/${design}_pins.csv]
set header [gets $csv]
set unparsed {}
while {[gets $csv line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
    lappend unparsed $line
    continue
  }
  lassign $fields name side layer x y
  lappend order_side($name) $side
  lappend order_layer($name) $layer
  lappend order_centre($name) [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
close $csv
result [expr {$header eq "pin,side,layer,x_um,y_um" && ![llength $unparsed]}] \
  "pin order: [array size order_side] pins read" $unparsed

# netlist ports, from the netlist linked against the kit's cells
read_verilog $views/${design}_logic.v
link_design $design
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
result [expr {[llength $ports] > 0}] "netlist: [llength $ports] ports"

# every LEF pin in the pin order, on its side and layer, and in the netlist
set missing_order {}
set wrong_place {}
set missing_port {}
foreach name $lef_pins {
  if {![info exists order_side($name)]} {
    lappend missing_order $name
  } elseif {[lsort $lef_side($name)] ne [lsort $order_side($name)] ||
            [lsort $lef_layer($name)] ne [lsort $order_layer($name)] ||
            [lsort -integer $lef_centre($name)] ne [lsort -integer $order_centre($name)]} {
    lappend wrong_place "$name (LEF $lef_side($name) $lef_layer($name), pin order $order_side($name) $order_layer($name))"
  }
  if {$name ni $ports} {
    lappend missing_port $name
  }
}
result [expr {![llength $missing_order]}] "lef pins in the pin order" $missing_order
result [expr {![llength $wrong_place]}] "lef pins on the side, layer and place of the pin order" $wrong_place
result [expr {![llength $missing_port]}] "lef pins in the netlist" $missing_port

# and the other way round
set extra_order {}
foreach name [lsort [array names order_side]] {
  if {![info exists lef_side($name)]} {
    lappend extra_order $name
  }
}
set extra_port {}
foreach name [lsort $ports] {
  if {![info exists lef_side($name)]} {
    lappend extra_port $name
  }
}
result [expr {![llength $extra_order]}] "pin order pins in the LEF" $extra_order
result [expr {![llength $extra_port]}] "netlist ports in the LEF" $extra_port

puts "check_views: session ended"
