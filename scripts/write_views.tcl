# usage: VIEWS_STEP=layout|spef|model|sdc [VIEWS_MODE=full|hold|shift] [VIEWS_CORNER=slow|typical|fast] \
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
set cells $platform/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set libraries(slow) [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib $srams/${sram}_slow_1p08V_125C.lib]
set libraries(typical) [list $cells/sg13g2_stdcell_typ_1p20V_25C.lib $srams/${sram}_typ_1p20V_25C.lib]
set libraries(fast) [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib $srams/${sram}_fast_1p32V_m55C.lib]

# The kit has one OpenRCX model. Slow and fast take its capacitance 12%
# up and down, the spread that sign-off gives the same model.
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

if {$step in {spef model} && ![info exists libraries($corner)]} {
  stop "VIEWS_CORNER must be slow, typical or fast"
}
if {$step in {model sdc} && $mode ni {full hold shift}} {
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

# constraints of a mode, as written or as the timing model needs them
proc read_constraints {mode for_model} {
  if {$for_model} {
    # write_timing_model times every input from the default arrival clock,
    # so the port budgets are left out. Their reference pins would also
    # crash the timer once the clocks that they refer to are deleted below.
    proc set_input_delay {args} {}
    proc set_output_delay {args} {}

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

  model {
    foreach library $libraries($corner) {
      read_liberty $library
    }
    read_db $odb
    load_parasitics [list $corner]
    read_constraints $mode 1
    file mkdir $out/lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/lib/${design}_${mode}_$corner.lib
    puts "write_views: timing model of mode $mode at the $corner corner written"
  }

  sdc {
    # Each port budget refers to the register nearest the mean clock
    # arrival at every corner, so all three are loaded here.
    define_corners slow typical fast
    foreach corner {slow typical fast} {
      foreach library $libraries($corner) {
        read_liberty -corner $corner $library
      }
    }
    read_db $odb
    load_parasitics {slow typical fast}
    read_constraints $mode 0
    file mkdir $out/sdc
    write_sdc -no_timestamp -digits 4 $out/sdc/${design}_$mode.sdc
    puts "write_views: constraints of mode $mode written"
  }

  default {
    stop "VIEWS_STEP must be layout, spef, model or sdc"
  }
}
