set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

set fabric_width 150.0
set beside_width 60.0
set corner 20.0

# corridors and spine from the placed bank macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  regexp {slice(\d+)\.bank_([pq])} [$inst getName] -> slice bank
  set box [$inst getBBox]
  set edge($slice,$bank,bottom) [expr {[$box yMin] / double($dbu)}]
  set edge($slice,$bank,top) [expr {[$box yMax] / double($dbu)}]
  set edge($slice,$bank,west) [expr {[$box xMin] / double($dbu)}]
  set edge($slice,$bank,east) [expr {[$box xMax] / double($dbu)}]
}

set corridor_a "$edge(0,q,top)-$edge(0,p,bottom)"
set corridor_b "$edge(2,q,top)-$edge(2,p,bottom)"
set between "$edge(2,p,bottom)-$edge(0,q,top)"
set north "$edge(0,p,bottom)-[expr {$die_top - $corner}]"
set spine [expr {($edge(0,p,east) + $edge(1,p,west)) / 2}]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west edge, host side
# Each stream's data bits sit level with the corridor that produces them.
set_io_pin_constraint -group -order -region left:$corridor_a -pin_names [bus recon_tdata 0 63]
set_io_pin_constraint -group -order -region left:$corridor_b -pin_names [bus recon_tdata 64 127]
set_io_pin_constraint -region left:$between -pin_names [concat recon_tvalid recon_tready recon_tlast [bus recon_tuser 0 8]]
set_io_pin_constraint -region left:$north -pin_names [ports {desc_* axil_* cfg_*}]

# east edge, drive-port side
set_io_pin_constraint -group -order -region right:$corridor_a -pin_names [bus cpl_tdata 0 63]
set_io_pin_constraint -group -order -region right:$corridor_b -pin_names [bus cpl_tdata 64 127]
set_io_pin_constraint -region right:$between -pin_names [concat cpl_tvalid cpl_tready cpl_tlast cpl_flush_done [bus cpl_tid 0 3] [bus cpl_tdest 0 2]]
set_io_pin_constraint -region right:$north -pin_names [ports {cmd_*}]

# fabric bus
# 144 pins at two Metal2 tracks need 138 um, centred on the spine.
set fabric_west [expr {$spine - $fabric_width / 2}]
set fabric_east [expr {$spine + $fabric_width / 2}]
set_io_pin_constraint -group -order -region top:$fabric_west-$fabric_east -pin_names [lreverse [bus fab_in_data 0 143]]
set_io_pin_constraint -group -order -region bottom:$fabric_west-$fabric_east -pin_names [bus fab_out_data 0 143]

# clocks, resets and switch west of the fabric bus, test east of it
set_io_pin_constraint -region bottom:[expr {$fabric_west - $beside_width}]-$fabric_west \
  -pin_names {clk_full clk_hold clk_fab clk_scan clk_core_out rst_core_n rst_cfg_n rst_fab_n hold_req hold_ack}
set_io_pin_constraint -region bottom:$fabric_east-[expr {$fabric_east + $beside_width}] \
  -pin_names [concat test_mode scan_en [bus scan_in 0 7] [bus scan_out 0 7]]
