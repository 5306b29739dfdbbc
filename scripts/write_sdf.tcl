# usage: CORNER=slow|typ|fast SDF=FILE [ODB=FILE] [SPEF=FILE] [SDC=FILE] \
#          openroad -exit -no_splash scripts/write_sdf.tcl
# Without SPEF a routed database is extracted with the platform's rules and
# a placed one is estimated from placement.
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
  puts "write_sdf: FAIL $message"
  exit 1
}

set corner [setting CORNER ""]
set odb [setting ODB $results/6_final.odb]
set spef [setting SPEF ""]
set sdc [setting SDC [file rootname $odb].sdc]
set sdf [setting SDF ""]

# Liberty of the corner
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
    stop "CORNER must be slow, typ or fast"
  }
}
if {$sdf eq ""} {
  stop "SDF names no output file"
}
foreach file [concat $libraries [list $odb]] {
  if {![file exists $file]} {
    stop "missing file $file"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  stop "missing file $spef"
}

foreach library $libraries {
  read_liberty $library
}
read_db $odb

# the drivers and loads of the ports come from the constraints
if {[file exists $sdc]} {
  read_sdc $sdc
} else {
  puts "write_sdf: no constraints at $sdc, ports are ideal"
}

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts "write_sdf: parasitics from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  puts "write_sdf: parasitics extracted from the routing"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "write_sdf: parasitics estimated from placement"
}

write_sdf -digits 4 -no_timestamp $sdf
puts "write_sdf: $corner corner written to $sdf"
