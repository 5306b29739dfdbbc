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

# Adds delay cells after a driver, one at a time. Each round tries a delay
# gate, a smaller delay gate and a buffer, and keeps the one that leaves the
# gap that gap_script returns closest to zero among those that overshoot by
# no more than half the buffer's delay; it stops when none of them narrows
# the gap. The gap then ends within half a delay of the finest cell. (Taking
# the closest of all three overshot: a gap of 0.42 ns took two large delay
# gates and ended 0.17 ns past the target.)
proc fill_gap {driver gap_script prefix} {
  set added 0
  while {$added < 12} {
    set gap [eval $gap_script]
    if {$gap <= 0.0} {
      break
    }
    set lefts [dict create]
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
      set stage [insert_stage $driver $master ${prefix}_$added]
      dict set lefts $master [eval $gap_script]
      remove_stage $stage
    }
    set tolerance [expr {($gap - [dict get $lefts sg13g2_buf_1]) / 2.0}]
    set best ""
    set best_left $gap
    dict for {master left} $lefts {
      if {$left >= -$tolerance && abs($left) < abs($best_left)} {
        set best $master
        set best_left $left
      }
    }
    if {$best eq ""} {
      break
    }
    set stage [insert_stage $driver $best ${prefix}_$added]
    set left [eval $gap_script]
    utl::info FLW 41 [format "clock balance: %s (%s) adds %.3f ns, %.3f ns left" [$stage getName] $best [expr {$gap - $left}] $left]
    incr added
  }
  return $added
}

set ::core_pins [clock_pins clk_core]
set ::cfg_pins [clock_pins clk_cfg]
set ::fabric_pins [clock_pins clk_fab]
report_means "as built"

# SRAM branch onto the trunk
# The tree builder hangs the branch's root buffer on a leaf of the core tree
# like a register. Its input moves to the root buffer's output first, since
# the extra load on the trunk moves the core register mean.
set root [$block findInst clk_core_root_buffer]
set branch [$block findInst clk_sram_root_buffer]
set branch_input [$branch findITerm A]
set old_net [$branch_input getNet]
$branch_input disconnect
$branch_input connect [[$root findITerm X] getNet]
utl::info FLW 48 "clock balance: clk_sram_root_buffer/A moved from [$old_net getName] to [[[$root findITerm X] getNet] getName]"
estimate_parasitics -placement
report_means "SRAM branch on the trunk"

# clk_cfg gate onto the trunk
# The gate's clock comes from the root buffer's output, beside it, instead
# of a leaf of the macro branch. A strong buffer at the gate's output drives
# the wire to the clk_cfg tree, and delay cells between the two take up what
# the clk_cfg registers are then early. Gate delay and delay cells scale
# alike between corners, so the fast corner follows.
set gate [$block findInst u_cfg_gate.gate]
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

# SRAM advance
# Delay cells after the branch's root buffer set the SRAM clock pins 0.8 ns
# ahead of the core register mean, the advance that the read path and the
# DIN hold are planned with.
set ::sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] -filter "name == A_CLK || name == B_CLK"]
set ::sram_advance 0.80
proc sram_gap {} {
  return [expr {$::core_mean - $::sram_advance - [late_mean clk_core $::sram_pins]}]
}
utl::info FLW 49 [format "clock balance: SRAM clock pins %.3f ns ahead of the core register mean before delay cells" \
  [expr {$::core_mean - [late_mean clk_core $::sram_pins]}]]
set sram_cells [fill_gap [$branch findITerm X] sram_gap clk_sram_delay]
set advance [expr {$::core_mean - [late_mean clk_core $::sram_pins]}]
utl::info FLW 50 [format "clock balance: SRAM clock pins %.3f ns ahead of the core register mean" $advance]
if {$advance < 0.70 || $advance > 0.95} {
  utl::error FLW 51 [format "SRAM clock advance %.3f ns lies outside 0.70 to 0.95 ns." $advance]
}

# synchronizer leaves onto their tree's mean
# The tree builder takes each synchronizer's leaf buffer for a macro-like
# sink and hangs it high on the tree: in the flow of commit 7f0649b the six
# pairs arrived 0.6 to 0.8 ns ahead of the register mean, for 0.961 ns of
# core skew at slow. Delay cells after each leaf buffer put the pair on the
# mean of its tree's registers.
set sync_cells 0
foreach buffer [$block getInsts] {
  if {![string match clk_sync_leaf_*_buffer [$buffer getName]]} {
    continue
  }
  set output [$buffer findITerm X]
  set ::sync_pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ::sync_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[lsearch -exact $::fabric_pins [lindex $::sync_pins 0]] >= 0} {
    set ::sync_clock clk_fab
    set ::sync_target [late_mean clk_fab $::fabric_pins]
  } else {
    set ::sync_clock clk_core
    set ::sync_target $::core_mean
  }
  set before [late_mean $::sync_clock $::sync_pins]
  set added [fill_gap $output {expr {$::sync_target - [late_mean $::sync_clock $::sync_pins]}} [$buffer getName]_delay]
  utl::info FLW 58 [format "clock balance: %s from %.3f to %.3f ns against the %s mean %.3f ns, %d delay cells" \
    [$buffer getName] $before [late_mean $::sync_clock $::sync_pins] $::sync_clock $::sync_target $added]
  incr sync_cells $added
}

report_means balanced
utl::info FLW 43 "clock balance: $cfg_cells delay cells ahead of the clk_cfg tree, $fabric_cells ahead of the fabric tree, $sram_cells ahead of the SRAM branch, $sync_cells after the synchronizer leaves"
