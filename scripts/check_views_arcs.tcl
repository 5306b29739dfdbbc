# usage: ARCS_SIDE=liberty ARCS_VIEWS=DIR ARCS_CORNER=CORNER ARCS_WORK=DIR \
#          sta -no_init -exit scripts/check_views_arcs.tcl
#        ARCS_SIDE=flat VIEWS_STEP=session VIEWS_MODE=full VIEWS_CORNER=CORNER VIEWS_ODB=FILE VIEWS_OUT=DIR \
#          openroad -exit -no_splash scripts/check_views_arcs.tcl
# A few port arcs of mode full at one corner, from the Liberty model or
# from the flat block, measured alike. The flat block is timed in the
# session that writes the model (scripts/write_views.tcl, step session):
# the database with the corner's SPEF and the model's constraints, which
# leave out the port budgets and the port load and replace the core clocks
# by clk_full; the flow's port load is then set again.
# Both sides then take a zero port delay against the port clock, no clock
# uncertainty and no derating (write_timing_model sets derating aside).
# Run from the project's root.
set design crocus_dre
set side $::env(ARCS_SIDE)

if {$side eq "liberty"} {
  set views $::env(ARCS_VIEWS)
  set corner $::env(ARCS_CORNER)
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
  set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set sram RM_IHPSG13_2P_512x32_c2_bm_bist
  set libraries(slow) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $srams/${sram}_slow_1p08V_125C.lib]
  set libraries(typical) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $srams/${sram}_typ_1p20V_25C.lib]
  set libraries(fast) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $srams/${sram}_fast_1p32V_m55C.lib]
  foreach library $libraries($corner) {
    read_liberty $library
  }
  set model $views/lib/${design}_full_$corner.lib
  read_liberty $model

  # the model in a top level of its own, with every port passed through
  set netlist [open $views/${design}_logic.v]
  set declarations {}
  set connections {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
      lappend names $name
    }
    if {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $::env(ARCS_WORK)/top_$corner.v
  set file [open $wrapper w]
  puts $file "module top ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $design u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design top

  # The clocks and load of the model's session, with the clocks
  # propagated as at the top level, so that the model's clock tree path
  # arcs count. No driving cell: the model's setup and hold already hold
  # the delay of the flow's driving cell into the port.
  create_clock -name clk_full -period 8.51 [get_ports clk_full]
  create_clock -name clk_hold -period 20.0 [get_ports clk_hold]
  create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
  create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_load 0.010 [all_outputs]
} else {
  # the model's session, with the port delay commands kept for the figures
  foreach command {set_input_delay set_output_delay set_load} {
    rename $command arcs_$command
  }
  source scripts/write_views.tcl
  foreach command {set_input_delay set_output_delay set_load} {
    rename $command {}
    rename arcs_$command $command
  }
  unset_timing_derate
  # the flow's port load, which the model's session leaves out; a load
  # reaches the SPEF nets only once the parasitics are read again
  set_load 0.010 [all_outputs]
  load_parasitics [list $corner]
  set model $out/lib/${design}_full_$corner.lib
}
set_clock_uncertainty 0 [all_clocks]

# inputs by the clock of the register that captures them, outputs by the
# clock that launches them
set inputs {desc_valid clk_full desc_data[0] clk_full fab_in_data[0] clk_fab axil_wdata[0] clk_full}
set outputs {cmd_data[0] clk_full fab_out_data[0] clk_fab axil_rdata[0] clk_full}
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

proc ns {time} {
  return [sta::time_sta_ui $time]
}

# The time of a clock edge in its waveform (launch), the next after zero
# (setup capture) or the last at or before zero (hold capture).
proc edge_time {clock edge which} {
  set object [get_clocks $clock]
  set period [ns [$object period]]
  set waveform [$object waveform]
  set time [ns [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
  if {$which eq "next" && $time <= 0.0} {
    set time [expr {$time + $period}]
  }
  if {$which eq "last" && $time > 0.0} {
    set time [expr {$time - $period}]
  }
  return $time
}

# The Liberty arcs of a pin as text: timing_type, related_pin and the
# values of each table, to quote beside the figures.
proc liberty_arcs {file pin} {
  set text [open $file]
  set inside 0
  set arcs {}
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set inside [expr {$name eq $pin}]
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {related_pin : "([^"]+)"} $line -> related]} {
      set arc "$related"
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      append arc " $type"
    } elseif {[regexp {^\s*(\w+)\((\w+)\)} $line -> table template]} {
      set current $table
    } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
      lappend arcs "$arc $current [string map {" " ""} $values]"
    }
  }
  close $text
  return $arcs
}

# Setup and hold of an input as the time before and after the capturing
# edge, for each data transition and capturing edge of the clock.
foreach {port clock} $inputs {
  foreach data {rise fall} {
    foreach edge {rise fall} {
      set figures {}
      foreach {kind which} {max next min last} {
        set paths [find_timing_paths -${data}_from [get_ports $port] -${edge}_to [get_clocks $clock] -path_delay $kind]
        if {![llength $paths]} {
          lappend figures -
          continue
        }
        set slack [ns [[lindex $paths 0] slack]]
        set time [edge_time $clock $edge $which]
        if {$kind eq "max"} {
          lappend figures [format %.4f [expr {$time - $slack}]]
        } else {
          lappend figures [format %.4f [expr {-$slack - $time}]]
        }
      }
      puts "arcs: $side $corner input $port data $data ${edge}_edge of $clock setup [lindex $figures 0] hold [lindex $figures 1]"
    }
  }
}

# Clock to output: the latest and earliest change at the port after the
# launching edge, for each edge and output transition.
foreach {port clock} $outputs {
  foreach edge {rise fall} {
    foreach change {rise fall} {
      set figures {}
      foreach kind {max min} {
        set paths [find_timing_paths -${edge}_from [get_clocks $clock] -${change}_to [get_ports $port] -path_delay $kind]
        if {![llength $paths]} {
          lappend figures -
          continue
        }
        set arrival [ns [[lindex $paths 0] data_arrival_time]]
        lappend figures [format %.4f [expr {$arrival - [edge_time $clock $edge waveform]}]]
      }
      puts "arcs: $side $corner output $port ${edge}_edge of $clock $change latest [lindex $figures 0] earliest [lindex $figures 1]"
    }
  }
}

# The forwarded clock: the arrival of each edge of clk_full at clk_core_out.
foreach edge {rise fall} {
  set figures {}
  foreach kind {max min} {
    set paths [find_timing_paths -${edge}_from [get_clocks clk_full] -${edge}_to [get_ports clk_core_out] -path_delay $kind -unconstrained]
    if {![llength $paths]} {
      error "no path from clk_full to clk_core_out"
    }
    set arrival [ns [[lindex $paths 0] data_arrival_time]]
    lappend figures [format %.4f [expr {$arrival - [edge_time clk_full $edge waveform]}]]
  }
  puts "arcs: $side $corner clock clk_full $edge clk_core_out latest [lindex $figures 0] earliest [lindex $figures 1]"
}
foreach {change} {rise fall} {
  foreach kind {max min} {
    report_checks -${change}_from [get_clocks clk_full] -${change}_to [get_ports clk_core_out] -path_delay $kind -unconstrained -digits 4
  }
}

if {$side eq "liberty"} {
  foreach pin {desc_valid desc_data[0] fab_in_data[0] axil_wdata[0] cmd_data[0] fab_out_data[0] axil_rdata[0] clk_core_out} {
    foreach arc [liberty_arcs $model $pin] {
      puts "arcs: liberty text $pin $arc"
    }
  }
}
report_checks -from [get_ports desc_valid] -path_delay min_max -digits 4
report_checks -to [get_ports {cmd_data[0] fab_out_data[0]}] -path_delay max -group_path_count 2 -fields {capacitance slew input_pin} -digits 4
report_checks -from [get_ports axil_wdata[0]] -path_delay min_max -digits 4
puts "arcs: session ended"
