# usage: VIEWS_STEP=layout|spef|model|sdc|session [VIEWS_MODE=full|hold|shift] [VIEWS_CORNER=slow|typical|fast] \
#          [VIEWS_ODB=FILE] [VIEWS_OUT=DIR] openroad -exit -no_splash scripts/write_views.tcl
# Run from the project's root. scripts/write_views.sh runs every step, each
# corner in a session of its own.
set results build/flow/results/ihp-sg13g2/crocus_dre/base
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set design crocus_dre

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "write_views: FAIL $message"
  exit 1
}

set step [setting VIEWS_STEP ""]
set mode [setting VIEWS_MODE ""]
set corner [setting VIEWS_CORNER ""]
set odb [setting VIEWS_ODB $results/6_final.odb]
set out [setting VIEWS_OUT build/views]

# Liberty by corner
# standard-cell timing from the kit's own Liberty (revision 0.1.4)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set libraries(slow) [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib $srams/${sram}_slow_1p08V_125C.lib]
set libraries(typical) [list $cells/sg13g2_stdcell_typ_1p20V_25C.lib $srams/${sram}_typ_1p20V_25C.lib]
set libraries(fast) [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib $srams/${sram}_fast_1p32V_m55C.lib]

# The kit has one OpenRCX model. Slow and fast take its capacitance 12%
# up and down, the spread that sign-off gives the same model.
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

if {$step in {spef model session sdc} && ![info exists libraries($corner)]} {
  stop "VIEWS_CORNER must be slow, typical or fast"
}
if {$step in {model session sdc} && $mode ni {full hold shift}} {
  stop "VIEWS_MODE must be full, hold or shift"
}
if {![file exists $odb]} {
  stop "missing database $odb"
}
file mkdir $out

proc spef_of {corner} {
  global out design
  return $out/spef/${design}_$corner.spef
}

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# parasitics from the step's SPEF, or estimated where nothing is routed
proc load_parasitics {corners} {
  global platform
  if {![routed]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "write_views: parasitics estimated from placement, since the database is not routed"
    return
  }
  foreach corner $corners {
    set spef [spef_of $corner]
    if {![file exists $spef]} {
      stop "missing $spef from the spef step"
    }
    # names in the flat netlist hold dots, so the SPEF's own divider is used
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
    sta::set_path_divider /
  }
}

# Output ports that forward a clock: the sources of the flow's generated
# clocks that are output ports, read before the model deletes those clocks.
proc forwarded_outputs {} {
  set ports {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
        lappend ports [get_full_name $source]
      }
    }
  }
  return $ports
}

# write_timing_model gives a forwarded clock output a rising_edge and a
# falling_edge arc from each port clock, as for a register output, and
# fills the output transition that no path makes with an unset value. The
# path is a positive unate clock path, so the two are joined into one
# combinational arc: the rise from the rising_edge arc and the fall from the
# falling_edge arc. The session must show no path that inverts.
proc join_forwarded_arcs {file ports} {
  foreach port $ports {
    foreach clock [all_clocks] {
      foreach {from to} {rise fall fall rise} {
        if {[llength [find_timing_paths -${from}_from $clock -${to}_to [get_ports $port] -unconstrained]]} {
          stop "$port has a $to after a $from of [get_name $clock], so it is no positive unate clock output"
        }
      }
    }
  }
  set text [open $file]
  set lines [split [read $text] "\n"]
  close $text
  set result {}
  set port ""
  set group {}
  set depth 0
  set tables {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> name]} {
      set port [expr {$name in $ports ? $name : ""}]
      set tables {}
    }
    if {$port ne "" && [regexp {^\s*timing\(\) \{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth > 0} {
        continue
      }
      set body [join $group "\n"]
      if {![regexp {related_pin : "([^"]+)";} $body -> related] || ![regexp {timing_type : (\w+);} $body -> type]} {
        stop "unparsed timing group of $port in $file"
      }
      set wanted [dict get {rising_edge {cell_rise rise_transition} falling_edge {cell_fall fall_transition}} $type]
      foreach table $wanted {
        set pattern [format {\n(\s*%s\([^\n]*\{\n[^\}]*\}\n)} $table]
        if {![regexp $pattern $body -> kept]} {
          stop "no $table in the $type arc of $port in $file"
        }
        dict set tables $related $table $kept
      }
      continue
    }
    if {$port ne "" && [regexp {^    \}} $line]} {
      # end of the pin: one combinational arc for each port clock
      dict for {related found} $tables {
        if {[dict size $found] != 4} {
          stop "$port lacks the rising_edge or the falling_edge arc from $related in $file"
        }
        lappend result "      timing() {" "        related_pin : \"$related\";" \
          "        timing_sense : positive_unate;" "        timing_type : combinational;"
        foreach table {cell_rise rise_transition cell_fall fall_transition} {
          lappend result [string trimright [dict get $found $table] "\n"]
        }
        lappend result "      }"
      }
      set port ""
    }
    lappend result $line
  }
  set text [open $file w]
  puts -nonewline $text [join $result "\n"]
  close $text
}

# Supply ports as power and ground pins, which the model writes as inputs.
proc supply_pins {file voltage} {
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set supplies [$bterm getName] $type
    }
  }
  set text [open $file]
  set lines [split [read $text] "\n"]
  close $text
  set result {}
  set skip 0
  foreach line $lines {
    if {$skip} {
      if {[regexp {^\s*\}} $line]} {
        set skip 0
      } elseif {![regexp {^\s*(direction : input|capacitance : [0.]+);$} $line]} {
        stop "supply pin with more than a direction and a capacitance in $file: $line"
      }
      continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{} $line -> indent name] && [dict exists $supplies $name]} {
      set power [expr {[dict get $supplies $name] eq "POWER"}]
      lappend result "${indent}pg_pin(\"$name\") {" \
        "$indent  voltage_name : $name;" \
        "$indent  pg_type : [expr {$power ? "primary_power" : "primary_ground"}];" "$indent}"
      set skip 1
      continue
    }
    lappend result $line
    if {[regexp {^\s*nom_voltage\s*:} $line]} {
      dict for {name type} $supplies {
        lappend result "  voltage_map($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
      }
    }
  }
  set text [open $file w]
  puts -nonewline $text [join $result "\n"]
  close $text
}

# constraints of a mode, as written or as the timing model needs them
proc read_constraints {mode for_model} {
  if {$for_model} {
    # write_timing_model times every input from the default arrival clock,
    # so the port budgets are left out. Their reference pins would also
    # crash the timer once the clocks that they refer to are deleted below.
    proc set_input_delay {args} {}
    proc set_output_delay {args} {}

    # write_timing_model sets the port loads aside, but the SPEF nets were
    # reduced with them, so that the arrival at an output would hold the
    # load and the table would add it again. The model is written without
    # a port load; its tables take the load at the top level.
    proc set_load {args} {}

    # The clock ports must not carry the driving cell, which
    # write_timing_model would count into every arc.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
      set clock_ports {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          if {[get_property $source is_port]} {
            lappend clock_ports [get_full_name $source]
          }
        }
      }
      set ports {}
      foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
          lappend ports $port
        }
      }
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  set ::clock_tree_built 1
  read_sdc flow/sdc/$mode.sdc
  set ::forwarded [forwarded_outputs]

  # A Liberty arc can only refer to a clock port. The core clocks inside
  # the block therefore give way to the port clock that the mode selects,
  # which then reaches the core tree through the clock switch.
  if {$for_model} {
    foreach name {clk_core_out clk_cfg clk_core} {
      if {[llength [get_clocks -quiet $name]]} {
        delete_generated_clock [get_clocks $name]
      }
    }
    if {$mode ne "shift"} {
      set source [dict get {full clk_full hold clk_hold} $mode]
      set_sense -type clock -positive -clocks [get_clocks $source] [get_pins u_core_mux.mux/A0]

      # The switch output follows the selected port clock alone. The other
      # port clock reaches it only while the switch changes source, and the
      # enable registers change while their clock is low, so that neither
      # moves clk_core_out in this mode; the mode of the other source has a
      # model of its own. Their arcs through the switch gates are cut, since
      # write_timing_model would take them as clock-to-output arcs of
      # clk_core_out (a false path does not keep them out). This also
      # leaves the slower transition of the enable out of the slew of the
      # core clock tree, which the flow's timing counts.
      set other [dict get {full hold hold full} $mode]
      set_disable_timing -from A -to Y [get_cells u_switch.${other}_nand]
      set_disable_timing -from B -to Y [get_cells {u_switch.full_nand u_switch.hold_nand}]
    }
  }
  set_propagated_clock [all_clocks]
}

switch -- $step {
  layout {
    foreach library $libraries(typical) {
      read_liberty $library
    }
    read_db $odb
    set block [ord::get_db_block]

    # netlists, with every cell and without the physical-only ones
    write_verilog $out/$design.v
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        set timed [llength [get_lib_cells -quiet */[$master getName]]]
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP.*|COVER.*)$} [$master getType]] || !$timed && !$signals} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/${design}_logic.v
    puts "write_views: netlists written, [llength $physical] physical-only masters left out of ${design}_logic.v"

    write_abstract_lef -bloat_occupied_layers $out/$design.lef

    # pin order, along each edge from its south or west end
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          if {[$box xMin] <= [$die xMin]} {
            set side west
            set along $y
          } elseif {[$box xMax] >= [$die xMax]} {
            set side east
            set along $y
          } elseif {[$box yMax] >= [$die yMax]} {
            set side north
            set along $x
          } elseif {[$box yMin] <= [$die yMin]} {
            set side south
            set along $x
          } else {
            set side inside
            set along $x
          }
          lappend rows [list [lsearch {west north east south inside} $side] $along [$bterm getName] $side [[$box getTechLayer] getName] $x $y]
        }
      }
    }
    set csv [open $out/${design}_pins.csv w]
    puts $csv "pin,side,layer,x_um,y_um"
    foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
      lassign $row rank along name side layer x y
      puts $csv [format "%s,%s,%s,%.3f,%.3f" $name $side $layer $x $y]
    }
    close $csv
    puts "write_views: [llength $rows] pin shapes written"
  }

  spef {
    read_db $odb
    if {![routed]} {
      stop "$odb is not routed, so there is no $corner SPEF"
    }
    set spef [spef_of $corner]
    file mkdir [file dirname $spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.raw
    set scale [dict get $capacitance_scale $corner]
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef.raw > $spef
    file delete $spef.raw
    puts "write_views: $spef extracted, capacitance scaled by $scale"
  }

  model - session {
    foreach library $libraries($corner) {
      read_liberty $library
    }
    read_db $odb
    load_parasitics [list $corner]
    read_constraints $mode 1
    if {$step eq "session"} {
      # the model's session without the model, for a script that sources
      # this one to time the block as the model sees it
      return
    }
    file mkdir $out/lib
    set lib $out/lib/${design}_${mode}_$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib
    join_forwarded_arcs $lib $::forwarded
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [exec grep -m1 nom_voltage [lindex $libraries($corner) 0]] -> voltage]} {
      stop "no nominal voltage in [lindex $libraries($corner) 0]"
    }
    supply_pins $lib $voltage
    puts "write_views: timing model of mode $mode at the $corner corner written"
  }

  sdc {
    # One SDC for each mode and corner. Each port budget refers to the
    # register nearest the mean clock arrival at the corners loaded, so a
    # session loads one corner, as sign-off reads the flow's constraints.
    foreach library $libraries($corner) {
      read_liberty $library
    }
    read_db $odb
    load_parasitics [list $corner]
    read_constraints $mode 0
    file mkdir $out/sdc
    write_sdc -no_timestamp -digits 4 $out/sdc/${design}_${mode}_$corner.sdc
    puts "write_views: constraints of mode $mode at the $corner corner written"
  }

  default {
    stop "VIEWS_STEP must be layout, spef, model or sdc"
  }
}
