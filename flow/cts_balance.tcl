# clock tree balance
# The tree builder balances each tree on its own. The clk_cfg gate then hangs
# at the end of the macro branch, 1.6 ns down the core tree, and its registers
# arrive about 1 ns after the core registers, while the fabric tree is about
# 1 ns shorter than the core tree, which puts the fabric registers early
# against the clk_scan mean in shift mode. This step moves both trees onto the
# core register mean after the tree is built and before timing repair.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set ::balance_corner slow

# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
# Means use the late latency at the slow corner. With both corners loaded,
# OpenSTA gives a generated clock's early latency and its fast-corner latency
# from the slow corner's source path, but the late slow latency is the one
# that a session with the slow corner alone reports.
proc late_mean {clock pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set latest ""
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      lassign $key name corner
      if {$name eq $clock && $corner eq $::balance_corner} {
        set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
      }
    }
    if {$latest ne ""} {
      set sum [expr {$sum + $latest}]
      incr count
    }
  }
  return [expr {$count ? 1e9 * $sum / $count : 0.0}]
}

proc clock_pins {clock} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  return [expr {[dict exists $latencies $clock] ? [dict keys [dict get $latencies $clock]] : {}}]
}

proc report_means {label} {
  global core_pins cfg_pins fabric_pins
  set ::core_mean [late_mean clk_core $core_pins]
  set ::cfg_mean [late_mean clk_cfg $cfg_pins]
  set ::scan_core_mean [late_mean clk_scan $core_pins]
  set ::scan_fabric_mean [late_mean clk_scan $fabric_pins]
  utl::info FLW 40 [format "clock balance %s: late %s means core %.3f, clk_cfg %.3f, clk_scan core %.3f, clk_scan fabric %.3f ns" \
    $label $::balance_corner $::core_mean $::cfg_mean $::scan_core_mean $::scan_fabric_mean]
}

# Puts a new cell of master between a driver pin and all of its loads, at
# the driver's cell, and returns the cell.
proc insert_stage {driver master name} {
  set block [ord::get_db_block]
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $output
  lassign [[$driver getInst] getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  estimate_parasitics -placement
  return $stage
}

proc remove_stage {stage} {
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $stage
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Adds delay cells after a driver, coarse ones first, until the gap that
# gap_script returns is within half a cell's delay. A cell that overshoots
# by more than that is taken out again and a finer one is tried.
proc fill_gap {driver gap_script prefix} {
  set added 0
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
    while {$added < 12} {
      set gap [eval $gap_script]
      if {$gap <= 0.0} {
        return $added
      }
      set stage [insert_stage $driver $master ${prefix}_$added]
      set left [eval $gap_script]
      set step [expr {$gap - $left}]
      if {$left < -0.5 * $step || $step <= 0.0} {
        remove_stage $stage
        break
      }
      utl::info FLW 41 [format "clock balance: %s (%s) adds %.3f ns, %.3f ns left" [$stage getName] $master $step $left]
      incr added
      if {$left < 0.5 * $step} {
        return $added
      }
    }
  }
  return $added
}

set ::core_pins [clock_pins clk_core]
set ::cfg_pins [clock_pins clk_cfg]
set ::fabric_pins [clock_pins clk_fab]
report_means "as built"

# clk_cfg gate onto the trunk
# The gate's clock comes from the root buffer's output, beside it, instead
# of a leaf of the macro branch. A strong buffer at the gate's output drives
# the wire to the clk_cfg tree, and delay cells between the two take up what
# the clk_cfg registers are then early. Gate delay and delay cells scale
# alike between corners, so the fast corner follows.
set gate [$block findInst u_cfg_gate.gate]
set root [$block findInst clk_core_root_buffer]
set gate_clock [$gate findITerm CLK]
set old_net [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect [[$root findITerm X] getNet]
utl::info FLW 42 "clock balance: u_cfg_gate.gate/CLK moved from [$old_net getName] to [[[$root findITerm X] getNet] getName]"
set cfg_drive [insert_stage [$gate findITerm GCLK] sg13g2_buf_16 clk_cfg_drive_buffer]
report_means "clk_cfg gate on the trunk"
set cfg_cells [fill_gap [$gate findITerm GCLK] {expr {$::core_mean - [late_mean clk_cfg $::cfg_pins]}} clk_cfg_delay]

# fabric tree root
# In shift mode every register runs from clk_scan, so the fabric tree gets
# the delay that puts its registers on the core registers' clk_scan mean. In
# the functional modes the fabric port budgets follow clk_fab's own mean.
set fabric_mux [$block findInst u_fab_mux.mux]
set fabric_drive [insert_stage [$fabric_mux findITerm X] sg13g2_buf_16 clk_fab_drive_buffer]
report_means "fabric root buffered"
set fabric_cells [fill_gap [$fabric_mux findITerm X] {expr {$::scan_core_mean - [late_mean clk_scan $::fabric_pins]}} clk_fab_delay]

report_means balanced
utl::info FLW 43 "clock balance: $cfg_cells delay cells ahead of the clk_cfg tree, $fabric_cells ahead of the fabric tree"
