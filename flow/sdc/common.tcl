# Names are those of the flat netlist, whose hierarchy separator is a dot.
source /opt/signoff/sdc.tcl

# clock structure
set switch_out [get_pins u_switch.out_nand/Y]
set core_mux u_core_mux.mux
set cfg_gate u_cfg_gate.gate

# port clocks
set period(clk_full) 8.51
set period(clk_hold) 20.0
set period(clk_fab) 10.0
set period(clk_scan) 40.0

foreach clock {clk_full clk_hold clk_fab clk_scan} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}

# core clock and clk_cfg
if {$mode ne "shift"} {
  set source [dict get {full clk_full hold clk_hold} $mode]
  set period(clk_core) $period($source)
  set period(clk_cfg) [expr {2 * $period(clk_core)}]

  # The switch output is a NAND of both gated port clocks. Each mode times
  # clk_core from the source that it selects.
  create_generated_clock -name clk_core -combinational \
    -source [get_ports $source] -master_clock $source $switch_out

  # The port clocks stop at the test mux, so that only clk_core reaches the
  # core tree through the switch.
  set_sense -type clock -stop_propagation -clocks [get_clocks {clk_full clk_hold}] \
    [get_pins $core_mux/A0]

  # the clk_cfg gate opens in every other clk_core cycle
  create_generated_clock -name clk_cfg -edges {1 2 5} \
    -source [get_pins $cfg_gate/CLK] -master_clock clk_core [get_pins $cfg_gate/GCLK]
}

# forwarded core clock
set forwarded [expr {$mode eq "shift" ? "clk_scan" : "clk_core"}]
set period(clk_core_out) $period($forwarded)
create_generated_clock -name clk_core_out -combinational \
  -source [get_pins $core_mux/X] -master_clock $forwarded [get_ports clk_core_out]

# uncertainty
foreach clock [array names period] {
  set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# mode selection
set test_muxes [get_cells {u_core_mux.mux u_fab_mux.mux}]

if {[info exists ::env(SDC_SCAN_FREE)]} {
  # The flow leaves test_mode and scan_en free, so that repair sees the shift
  # paths beside the functional ones. clk_scan then shares both trees with
  # the functional clocks, which the test muxes never select together.
  set_clock_groups -logically_exclusive -group clk_scan \
    -group {clk_full clk_hold clk_core clk_cfg clk_core_out clk_fab}

  # test_mode gates each chain's end onto scan_out (flow/scan_stitch.tcl).
  # It is constant in every mode of the specification (0 in full and hold,
  # 1 in shift), and each sign-off mode sets it by case analysis, so no
  # mode has a path from test_mode to scan_out; left free here, its two
  # clk_scan budgets would make one (-2.9 ns at the clock tree of commit
  # a151380).
  set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[*]}]
} elseif {$mode eq "shift"} {
  # shift: every tree runs from clk_scan and the chains are enabled
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

  # The clock network search ignores case analysis, so the test muxes'
  # functional inputs are cut too.
  set_disable_timing -from A0 -to X $test_muxes
} else {
  # functional modes: the test muxes pass the functional clocks
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The clock network search ignores case analysis, so the test muxes'
  # clk_scan inputs are cut too.
  set_disable_timing -from A1 -to X $test_muxes
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
# Each budget counts from the mean arrival of its clock at the registers.
proc budget {clock delay inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

set asynchronous_inputs {hold_req rst_core_n rst_cfg_n rst_fab_n}

if {$mode eq "shift"} {
  # every port against clk_scan, the asynchronous inputs bounded below
  set inputs {}
  foreach port [get_ports -filter "direction == input && name !~ clk_*" *] {
    if {[get_name $port] ni $asynchronous_inputs} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -filter "direction == output && name != clk_core_out" *]
  budget clk_scan [expr {0.5 * $period(clk_scan)}] $inputs $outputs
  budget clk_scan 0.0 [get_ports $asynchronous_inputs] {}
} else {
  # west, host side
  budget clk_core [expr {0.39953 * $period(clk_core)}] \
    [get_ports {desc_valid desc_data[*] recon_tready}] \
    [get_ports {desc_ready recon_tvalid recon_tdata[*] recon_tlast recon_tuser[*] cfg_phase hold_ack}]

  # east, drive-port side
  budget clk_core [expr {0.50529 * $period(clk_core)}] \
    [get_ports {cmd_ready cpl_flush_done cpl_tvalid cpl_tdata[*] cpl_tid[*] cpl_tdest[*] cpl_tlast}] \
    [get_ports {cmd_valid cmd_data[*] cmd_flush cpl_tready}]

  # register bus
  budget clk_cfg [expr {0.45241 * $period(clk_cfg)}] \
    [get_ports -filter "direction == input" {axil_*}] \
    [get_ports -filter "direction == output" {axil_* cfg_irq}]

  # fabric bus
  budget clk_fab 5.0 [get_ports {fab_in_data[*]}] [get_ports {fab_out_data[*]}]

  # asynchronous inputs, bounded below
  budget clk_core 0.0 [get_ports {hold_req rst_core_n rst_cfg_n}] {}
  budget clk_fab 0.0 [get_ports {rst_fab_n}] {}

  # scan and test, with chain 7 on the fabric stages
  if {[info exists ::env(SDC_SCAN_FREE)]} {
    budget clk_scan [expr {0.5 * $period(clk_scan)}] \
      [get_ports {scan_in[*] scan_en test_mode}] [get_ports {scan_out[*]}]
  } else {
    budget clk_core [expr {0.5 * $period(clk_core)}] \
      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}] \
      [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    budget clk_fab [expr {0.5 * $period(clk_fab)}] [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]
  }
}

# asynchronous inputs and crossings
# Each crossing is bounded to half a clk_full period, so that a clock switch
# still completes within the cycles counted for it.
set crossing_limit 4.0
set switch_synchronizers [get_pins u_switch.*.stage1*/D]

# hold_req and the raw resets are asynchronous to every clock
set_max_delay -ignore_clock_latency $crossing_limit -from [get_ports $asynchronous_inputs]
set_false_path -hold -from [get_ports $asynchronous_inputs]

# the switch passes its enables and select between clk_full, clk_hold and
# clk_core through two-stage synchronizers
set_max_delay -ignore_clock_latency $crossing_limit -to $switch_synchronizers
set_false_path -hold -to $switch_synchronizers
