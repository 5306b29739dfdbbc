# usage: CLOCK_MODE=full|hold|shift CLOCK_CORNER=slow|typical|fast [CLOCK_ODB=FILE] [CLOCK_SPEF=FILE] \
#          openroad -exit -no_splash scripts/clock_report.tcl
# Run from the project's root, one mode and one corner in each session.
set results build/flow/results/ihp-sg13g2/crocus_dre/base
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set started [clock seconds]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting CLOCK_MODE ""]
set corner [setting CLOCK_CORNER ""]
set odb [setting CLOCK_ODB $results/6_final.odb]
set spef [setting CLOCK_SPEF ""]
set sdc [setting CLOCK_SDC flow/sdc/$mode.sdc]
set label "$mode/$corner"

set passed 0
set failed 0

proc verdict {item passes detail} {
  global passed failed label
  if {$passes} {
    puts [format "PASS  %-6s %s: %s" $label $item $detail]
    incr passed
  } else {
    puts [format "FAIL  %-6s %s: %s" $label $item $detail]
    incr failed
  }
}

proc note {item detail} {
  global label
  puts [format "INFO  %-6s %s: %s" $label $item $detail]
}

proc finish {} {
  global passed failed label started
  puts "clock_report $label: $passed passed, $failed failed in [expr {[clock seconds] - $started}] s"
  exit [expr {$failed > 0}]
}

proc stop {item detail} {
  verdict $item 0 $detail
  finish
}

# limits of the block specification, section Targets
# A limit can be tightened from the environment, never loosened.
proc limit {name value} {
  set wanted [setting $name $value]
  if {![string is double -strict $wanted] || $wanted > $value} {
    stop "limit $name" "$wanted is not a number at most the specification's $value ns"
  }
  return $wanted
}

set insertion_limit [limit CLOCK_INSERTION_MAX 2.7]
set core_skew_limit [limit CLOCK_SKEW_CORE_MAX 0.6]
set fabric_skew_limit [limit CLOCK_SKEW_FABRIC_MAX 0.5]
set port_offset_limit [limit CLOCK_PORT_OFFSET_MAX 0.5]

# SRAM clock advance on the register mean, at slow and fast
# The plan puts the SRAM clock pins about 0.8 ns ahead at slow. These bands
# are the clock report's own, and either end can be tightened from the
# environment. Typical stays a reported figure.
proc advance_limits {name low high} {
  set least [setting ${name}_MIN $low]
  set most [setting ${name}_MAX $high]
  if {![string is double -strict $least] || ![string is double -strict $most] ||
      $least < $low || $most > $high || $least > $most} {
    stop "limit $name" "$least to $most is not a band within $low to $high ns"
  }
  return [list $least $most]
}

set sram_advance_limits [dict create \
  slow [advance_limits CLOCK_SRAM_ADVANCE_SLOW 0.70 0.95] \
  fast [advance_limits CLOCK_SRAM_ADVANCE_FAST 0.30 0.45]]

# clocks that must reach their registers in each mode
set clocks_of_mode {full {clk_core clk_cfg clk_fab} hold {clk_core clk_cfg clk_fab} shift {clk_scan}}
set insertion_modes {full hold}

# The asynchronous inputs are bounded by set_max_delay without clock
# latency, so the arrival at their registers moves no budget.
set asynchronous_inputs {hold_req rst_core_n rst_cfg_n rst_fab_n}

# roots of the core and fabric trees, behind the test muxes
set core_root u_core_mux.mux/X
set fabric_root u_fab_mux.mux/X

# Liberty of the corner
# standard-cell timing from the kit's own Liberty (revision 0.1.4)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
switch -- $corner {
  slow {
    set libraries [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib $srams/${sram}_slow_1p08V_125C.lib]
  }
  typ -
  typical {
    set libraries [list $cells/sg13g2_stdcell_typ_1p20V_25C.lib $srams/${sram}_typ_1p20V_25C.lib]
  }
  fast {
    set libraries [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib $srams/${sram}_fast_1p32V_m55C.lib]
  }
  default {
    stop setup "CLOCK_CORNER must be slow, typical or fast"
  }
}
if {![dict exists $clocks_of_mode $mode]} {
  stop setup "CLOCK_MODE must be full, hold or shift"
}
foreach file [concat $libraries [list $odb $sdc flow/sdc/common.tcl]] {
  if {![file exists $file]} {
    stop setup "missing file $file (run from the project's root)"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  stop setup "missing file $spef"
}

foreach library $libraries {
  read_liberty $library
}
read_db $odb
set block [ord::get_db_block]

# parasitics
# OpenRCX keeps its result in the database, so it goes to STA through a SPEF.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The kit has one OpenRCX model. Slow and fast take its capacitance 12%
# up and down, the spread that sign-off gives the same model.
if {$spef eq "" && $routed} {
  set spef [file join [setting CLOCK_OUT /tmp] clock_report_[pid].spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.raw
  set scale [dict get {slow 1.12 typ 1.0 typical 1.0 fast 0.88} $corner]
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef.raw > $spef
  file delete $spef.raw
  set extracted $spef
}
if {$spef ne ""} {
  # names in the flat netlist hold dots, so the SPEF's own divider is used
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  if {[info exists extracted]} {
    file delete $extracted
    note parasitics "extracted by OpenRCX with [file tail $platform]/rcx_patterns.rules, capacitance scaled by $scale"
  } else {
    note parasitics "read from $spef"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  note parasitics "estimated from placement, since the database is not routed"
}

# constraints
# Clock-path transition limits are recorded as the constraints set them.
set ::transition_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    lappend ::transition_limits [lindex $values 0] [lindex $values 1]
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop constraints "$sdc: $message"
}
set_propagated_clock [all_clocks]

# the trees must be built
set registers [all_registers -clock_pins]
foreach {name root} [list core $core_root fabric $fabric_root] {
  set pin [get_pins -quiet $root]
  if {![llength $pin]} {
    stop "$name tree" "no pin $root"
  }
  set buffers 0
  foreach inst [get_fanout -from $pin -flat -only_cells] {
    set cell [get_lib_cells -quiet */[get_property $inst ref_name]]
    if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      incr buffers
    }
  }
  verdict "$name tree" [expr {$buffers > 0}] "$buffers buffers and inverters below $root"
  set on_tree($name) [dict create]
  foreach sink [get_fanout -from $pin -flat] {
    dict set on_tree($name) [get_full_name $sink] 1
  }
}

# synchronizer stages on one clock net
# The net between two stages is kept, so hold repair cannot pad a skew
# between their leaves. A first stage is the register named stage1 inside a
# synchronizer. The name must match as a whole, because the fabric
# pipeline's u_fab_stage1 registers hold the word too and are no
# synchronizer.
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "no net" : [$net getName]}]
}

set clock_iterm_of [dict create]
foreach pin $registers {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_iterm_of [[$iterm getInst] getName] $iterm
}
set synchronizers 0
set shared 0
foreach first [$block getInsts] {
  set name [$first getName]
  if {![regexp {(^|\.)stage1([.$\[]|$)} $name] || ![dict exists $clock_iterm_of $name]} {
    continue
  }
  incr synchronizers
  set first_net [net_name [dict get $clock_iterm_of $name]]
  set seconds {}
  foreach output [$first getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" &&
          [dict exists $clock_iterm_of [[$load getInst] getName]]} {
        lappend seconds [[$load getInst] getName]
      }
    }
  }
  if {![llength $seconds]} {
    verdict "synchronizer $name" 0 "no register takes its output at D"
    continue
  }
  set apart 0
  foreach second $seconds {
    set second_net [net_name [dict get $clock_iterm_of $second]]
    if {$second_net ne $first_net} {
      verdict "synchronizer $name" 0 "clock on $first_net, second stage $second on $second_net"
      incr apart
    }
  }
  if {!$apart} {
    incr shared
  }
}
set figure "$shared of $synchronizers synchronizers with both stages on one clock net"
if {!$synchronizers} {
  verdict "synchronizer leaves" 0 "no register named stage1"
} elseif {$shared == $synchronizers} {
  verdict "synchronizer leaves" 1 $figure
} else {
  note "synchronizer leaves" $figure
}

# arrival at every register and macro clock pin
# Each arrival is the mean of the early and the late latency of the active
# edge, measured from the clock's source port, as the port budgets count it.
sta::worst_slack_cmd max
set macro_pins {}
set arrival [dict create]
set sinks_of [dict create]
foreach pin $registers {
  set name [get_full_name $pin]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macro_pins $name
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    set time [expr {1e9 * [lindex [dict values $corners] 0]}]
    dict set arrival $name $clock $time
    dict lappend sinks_of $clock $name
  }
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# insertion delay by clock
foreach clock [dict get $clocks_of_mode $mode] {
  if {![dict exists $sinks_of $clock]} {
    verdict "insertion $clock" 0 "no propagated arrival at any register"
  }
}
dict for {clock sinks} $sinks_of {
  set times [lmap sink $sinks {dict get $arrival $sink $clock}]
  lassign [statistics $times] least most mean
  set figure [format "max %.3f ns, mean %.3f ns over %d pins" $most $mean [llength $sinks]]
  if {$mode in $insertion_modes} {
    verdict "insertion $clock" [expr {$most <= $insertion_limit}] "$figure (limit $insertion_limit ns)"
  } else {
    note "insertion $clock" "$figure (no limit in this mode)"
  }
}

# register mean of each clock, macros left out as in the port budgets
set register_mean [dict create]
dict for {clock sinks} $sinks_of {
  set times {}
  foreach sink $sinks {
    if {$sink ni $macro_pins} {
      lappend times [dict get $arrival $sink $clock]
    }
  }
  if {[llength $times]} {
    dict set register_mean $clock [lindex [statistics $times] 2]
  }
}

# skew over the core and clk_cfg registers, and over the fabric tree
foreach {name group limit} [list core "core and clk_cfg registers" $core_skew_limit fabric "fabric stage registers" $fabric_skew_limit] {
  set times {}
  set unmeasured 0
  foreach pin $registers {
    set sink [get_full_name $pin]
    if {![dict exists $on_tree($name) $sink] || $sink in $macro_pins} {
      continue
    }
    if {![dict exists $arrival $sink]} {
      incr unmeasured
      continue
    }
    lappend times {*}[dict values [dict get $arrival $sink]]
  }
  if {![llength $times] || $unmeasured} {
    verdict "skew $name" 0 "$group: [llength $times] arrivals, $unmeasured registers without one"
    continue
  }
  lassign [statistics $times] least most mean
  set skew [expr {$most - $least}]
  verdict "skew $name" [expr {$skew <= $limit}] \
    [format "%.3f ns over %d %s, %.3f to %.3f ns (limit %s ns)" $skew [llength $times] $group $least $most $limit]
}

# SRAM clock pins against the register mean
set offsets {}
foreach sink $macro_pins {
  if {![dict exists $arrival $sink]} {
    continue
  }
  dict for {clock time} [dict get $arrival $sink] {
    lappend offsets [list [expr {$time - [dict get $register_mean $clock]}] $sink]
  }
}
set wanted [expr {2 * [llength [get_cells -quiet -hierarchical -filter "ref_name == $sram"]]}]
if {[llength $offsets] != $wanted || $wanted == 0} {
  verdict "sram clocks" 0 "[llength $offsets] of $wanted SRAM clock pins have an arrival"
} else {
  lassign [statistics [lmap entry $offsets {lindex $entry 0}]] least most mean
  note "sram clocks" [format "%d pins from %+.3f to %+.3f ns of the register mean, %+.3f ns on average" \
    [llength $offsets] $least $most $mean]
  if {[dict exists $sram_advance_limits $corner]} {
    lassign [dict get $sram_advance_limits $corner] low high
    set outside 0
    foreach entry $offsets {
      lassign $entry offset sink
      set advance [expr {-$offset}]
      if {$advance < $low || $advance > $high} {
        verdict "sram advance $sink" 0 [format "%.3f ns ahead of the register mean (limit %s to %s ns)" $advance $low $high]
        incr outside
      }
    }
    if {!$outside} {
      verdict "sram advance" 1 [format "%d pins %.3f to %.3f ns ahead of the register mean (limit %s to %s ns)" \
        [llength $offsets] [expr {-$most}] [expr {-$least}] $low $high]
    }
  }
}

# delay chains ahead of the clk_cfg, fabric and SRAM trees
# The balancing step inserts each new delay cell at the driver, so a chain
# is ordered by its connections and not by the numbers in its names.
proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      return $iterm
    }
  }
  return NULL
}

proc late_arrivals {inst direction transition} {
  set iterm [signal_iterm $inst $direction]
  set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
  if {![llength $pin]} {
    return {}
  }
  return [::clock_arrival::edges [lindex [$pin vertices] 0] $transition max]
}

foreach prefix {clk_cfg clk_fab clk_sram} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_delay_* [$inst getName]] || [$inst getName] eq "${prefix}_drive_buffer"} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    note "delay chain $prefix" "no ${prefix}_delay or ${prefix}_drive_buffer cells in the layout"
    continue
  }
  set next [dict create]
  set fed {}
  foreach inst $cells {
    set output [signal_iterm $inst Output]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $cells [$load getInst]] >= 0} {
        dict set next $inst [$load getInst]
        lappend fed [$load getInst]
      }
    }
  }
  foreach first $cells {
    if {[lsearch -exact $fed $first] >= 0} {
      continue
    }
    set last $first
    set count 1
    while {[dict exists $next $last] && $count <= [llength $cells]} {
      set last [dict get $next $last]
      incr count
    }
    set delays {}
    foreach transition {rise fall} {
      set start [late_arrivals $first Input $transition]
      set delay ""
      dict for {key time} [late_arrivals $last Output $transition] {
        if {[dict exists $start $key]} {
          set step [expr {1e9 * ($time - [dict get $start $key])}]
          set delay [expr {$delay eq "" ? $step : max($delay, $step)}]
        }
      }
      lappend delays $delay
    }
    set span "$count [expr {$count == 1 ? "cell" : "cells"}] from [$first getName] to [$last getName]"
    if {"" in $delays} {
      note "delay chain $prefix" "$span, no clock arrival through it in this mode"
    } else {
      note "delay chain $prefix" [format "%s, %.3f ns rise and %.3f ns fall from input to output" $span {*}$delays]
    }
  }
}

# port registers against the mean of their clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set clock_pin_of [dict create]
foreach pin $registers {
  dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin]
}
set port_registers [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $asynchronous_inputs} {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      continue
    }
    set inst [get_full_name [$end instance]]
    if {[dict exists $clock_pin_of $inst]} {
      dict set port_registers [dict get $clock_pin_of $inst] 1
    }
  }
}
foreach port [all_outputs] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set inst [get_full_name [$start instance]]
    if {[dict exists $clock_pin_of $inst]} {
      dict set port_registers [dict get $clock_pin_of $inst] 1
    }
  }
}
set offsets_of [dict create]
set unmeasured {}
foreach sink [dict keys $port_registers] {
  if {![dict exists $arrival $sink]} {
    lappend unmeasured $sink
    continue
  }
  dict for {clock time} [dict get $arrival $sink] {
    dict lappend offsets_of $clock [list [expr {$time - [dict get $register_mean $clock]}] $sink]
  }
}
if {![dict size $port_registers]} {
  verdict "port registers" 0 "no port path reaches a register"
}
if {[llength $unmeasured]} {
  verdict "port registers" 0 "[llength $unmeasured] without a clock arrival, such as [lindex $unmeasured 0]"
}
dict for {clock offsets} $offsets_of {
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $offsets {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0]
  lassign $worst size offset sink
  lassign [statistics [lmap entry $offsets {lindex $entry 0}]] least most
  verdict "port registers $clock" [expr {$size <= $port_offset_limit}] \
    [format "%d registers from %+.3f to %+.3f ns of the mean %.3f ns, worst %s (limit %s ns)" \
      [llength $offsets] $least $most [dict get $register_mean $clock] $sink $port_offset_limit]
}

# slew on the clock network
proc network {clocks} {
  set sources {}
  foreach clock $clocks {
    lappend sources {*}[get_property $clock sources]
  }
  return [get_fanout -from $sources -flat]
}

if {![llength $::transition_limits]} {
  set worst {0.0 none}
  foreach pin [network [all_clocks]] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  note "clock slew" [format "no clock-path transition limit in the constraints; largest %.3f ns at %s" {*}$worst]
}
foreach {value objects} $::transition_limits {
  set clocks {}
  foreach object $objects {
    if {![catch {sta::object_type $object} type] && $type eq "Clock"} {
      lappend clocks $object
    }
  }
  if {![llength $clocks]} {
    set clocks [all_clocks]
  }
  set pins [network $clocks]
  set over 0
  set worst {0.0 none}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $value} {
      incr over
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  verdict "clock slew [lmap clock $clocks {get_name $clock}]" [expr {$over == 0}] \
    [format "%d of %d pins over %s ns, largest %.3f ns at %s" $over [llength $pins] $value {*}$worst]
}

finish
