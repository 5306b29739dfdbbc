# usage: CORNER=slow|typ|fast MODE=full|hold [ODB=FILE] [SPEF=FILE] [SDC=FILE] \
#          openroad -exit -no_splash scripts/reset_paths.tcl
# Without SPEF the database is estimated from placement.
# The core and fabric resets are asserted at clock edges, and the registers
# that they clear then change through their clear pins. Static timing does not
# follow clear pins by default, so these paths are timed here with those arcs
# on: from each reset synchronizer's last stage through the cleared registers
# to the output ports and to the registers on clk_cfg.
set project [file dirname [file dirname [file normalize [info script]]]]
set results $project/build/flow/results/ihp-sg13g2/crocus_dre/base
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "reset_paths: FAIL $message"
  exit 1
}

set corner [setting CORNER ""]
set mode [setting MODE ""]
set odb [setting ODB $results/6_final.odb]
set spef [setting SPEF ""]
set sdc [setting SDC flow/sdc/$mode.sdc]

# liberty of the corner
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch -- $corner {
  slow {
    set libraries [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  typ {
    set libraries [list $cells/sg13g2_stdcell_typ_1p20V_25C.lib $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
  }
  fast {
    set libraries [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    stop "CORNER is slow, typ or fast"
  }
}
if {$mode ni {full hold}} {
  stop "MODE is full or hold"
}
foreach file [list {*}$libraries $odb [file join $project $sdc]] {
  if {$file eq "" || ![file exists $file]} {
    stop "missing file '$file'"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $odb
cd $project
if {$spef ne ""} {
  if {![file exists $spef]} {
    stop "missing file '$spef'"
  }
  read_spef $spef
} else {
  set ::env(PLATFORM_DIR) $platform
  source flow/set_rc.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set ::sta_preset_clear_arcs_enabled 1

# A full timing update first: started by a search through one pin, the first
# update did not end within 15 minutes.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# one group of paths: worst setup and hold, fails when either is negative or
# no path is found
set failed 0
proc check {label from to} {
  global failed corner mode
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through [get_pins -of_objects $from -filter "direction == output"] -to $to -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "reset_paths: FAIL $corner $mode $label: no $kind path found"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set status [expr {$slack < 0.0 ? "FAIL" : "pass"}]
    puts [format "reset_paths: %s %s %s %s %s slack %.3f ns at %s" $status $corner $mode $label $kind $slack $endpoint]
    if {$slack < 0.0} {
      set failed 1
      report_checks -through [get_pins -of_objects $from -filter "direction == output"] -to $to -path_delay $delay -format full -digits 3
    }
  }
}

# the last stage of each reset synchronizer
proc last_stage {synchronizer} {
  set stages {}
  foreach cell [get_cells $synchronizer.*] {
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[$master isSequential] && ![string match *.stage1* [get_full_name $cell]]} {
      lappend stages $cell
    }
  }
  if {[llength $stages] != 1} {
    stop "no single last stage in $synchronizer"
  }
  return $stages
}

set core_reset [last_stage u_core_reset]
set fab_reset [last_stage u_fab_reset]
set core_outputs [get_ports -filter "direction == output" {recon_* cmd_* desc_ready cpl_tready hold_ack cfg_phase axil_* cfg_irq}]
set cfg_registers [all_registers -clock clk_cfg -data_pins]
if {[llength $cfg_registers] == 0} {
  stop "no registers on clk_cfg"
}

check "core reset to core outputs" $core_reset $core_outputs
check "core reset to clk_cfg registers" $core_reset $cfg_registers
check "fabric reset to fab_out_data" $fab_reset [get_ports {fab_out_data[*]}]

if {$failed} {
  puts "reset_paths: FAIL $corner $mode"
  exit 1
}
puts "reset_paths: PASS $corner $mode"
