# usage: CHECK_STEP=liberty CHECK_LIBERTY=FILE CHECK_PINS=FILE CHECK_SUPPLIES=NAMES sta -no_init -exit scripts/check_views.tcl
#        CHECK_STEP=timing CHECK_VIEWS=DIR CHECK_MODE=MODE CHECK_CORNER=CORNER CHECK_SDC=handoff|flow \
#          CHECK_ROOT=DIR sta -no_init -exit scripts/check_views.tcl (openroad -exit for CHECK_SDC=flow)
# Run by scripts/check_views.sh, one session for each Liberty file and for
# each mode, corner and set of constraints.
set design crocus_dre
set step $::env(CHECK_STEP)

# kit Liberty by corner, as the models were written with
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
# standard-cell timing from the kit's own Liberty (revision 0.1.4)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set libraries(slow) [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib $srams/${sram}_slow_1p08V_125C.lib]
set libraries(typical) [list $cells/sg13g2_stdcell_typ_1p20V_25C.lib $srams/${sram}_typ_1p20V_25C.lib]
set libraries(fast) [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib $srams/${sram}_fast_1p32V_m55C.lib]

proc need {file} {
  if {![file readable $file]} {
    error "missing $file"
  }
  return $file
}

proc run_step {} {
  global design step libraries

  if {$step eq "liberty"} {
    # the model parses, holds the block and has exactly the block's pins
    set file [need $::env(CHECK_LIBERTY)]
    read_liberty $file
    set library [file rootname [file tail $file]]
    if {![llength [get_libs -quiet $library]]} {
      error "no library $library in $file"
    }
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
      error "no cell $design"
    }
    # the supply ports of the LEF are power and ground pins, no signal pins
    set pins {}
    foreach pin [get_lib_pins -quiet $library/$design/*] {
      if {[$pin is_bus]} {
        continue
      }
      if {[get_name $pin] in $::env(CHECK_SUPPLIES)} {
        error "supply [get_name $pin] is a signal pin"
      }
      lappend pins [get_name $pin]
    }
    set supplies {}
    set text [open $file]
    set content [read $text]
    close $text
    foreach supply $::env(CHECK_SUPPLIES) {
      if {![regexp "pg_pin\\(\"$supply\"\\)" $content]} {
        error "no pg_pin $supply"
      }
      lappend supplies $supply
    }
    if {![llength $supplies]} {
      error "no supply port in the LEF"
    }
    set expected {}
    set csv [open [need $::env(CHECK_PINS)]]
    gets $csv
    while {[gets $csv line] >= 0} {
      lappend expected [lindex [split $line ,] 0]
    }
    close $csv
    set extra {}
    foreach pin $pins {
      if {$pin ni $expected} {
        lappend extra $pin
      }
    }
    set missing {}
    foreach pin [lsort -unique $expected] {
      if {$pin ni $pins} {
        lappend missing $pin
      }
    }
    if {[llength $extra] || [llength $missing]} {
      error "pins not in the pin order: [lrange $extra 0 7], pins without a model pin: [lrange $missing 0 7]"
    }
    puts "check_views: [llength $pins] model pins, power and ground pins [lsort $supplies]"
    return
  }

  # netlist, parasitics and constraints of one mode at one corner
  set views $::env(CHECK_VIEWS)
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  foreach library $libraries($corner) {
    read_liberty [need $library]
  }
  # Sign-off reads the flow's constraints in openroad on the layout, where
  # the port budgets leave the macros out of the mean clock arrival. The
  # flow's constraints are therefore read in openroad, with the kit's LEF,
  # which marks the SRAM as a macro.
  if {[info commands ::ord::get_db] ne ""} {
    global platform srams sram
    read_lef [need $platform/lef/sg13g2_tech.lef]
    read_lef [need $platform/lef/sg13g2_stdcell.lef]
    read_lef [need [file dirname $srams]/lef/$sram.lef]
  }
  # the netlist with every cell, since the SPEF names the antenna diodes too
  read_verilog [need $views/$design.v]
  link_design $design
  set spef [need $views/spef/${design}_$corner.spef]
  read_spef $spef

  if {$::env(CHECK_SDC) eq "handoff"} {
    read_sdc [need $views/sdc/${design}_${mode}_$corner.sdc]
  } else {
    # the flow's constraints, read as sign-off reads them
    set here [pwd]
    cd $::env(CHECK_ROOT)
    set ::clock_tree_built 1
    read_sdc [need flow/sdc/$mode.sdc]
    cd $here
    if {[info exists ::clock_arrival::chosen]} {
      foreach name [lsort [array names ::clock_arrival::chosen]] {
        puts "check_views: reference $name"
      }
    }
    set_propagated_clock [all_clocks]
  }
  # a load set before the first timing update reaches the nets only once
  # the parasitics are read again, on either side
  read_spef $spef

  report_checks -path_delay max -digits 4
  report_checks -path_delay min -digits 4
  puts [format "check_views: worst setup %.6f hold %.6f" [worst_slack -max] [worst_slack -min]]
}

if {[catch run_step message]} {
  puts "check_views: error $message"
  exit 1
}
puts "check_views: session ended"
