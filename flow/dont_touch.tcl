# clock switch
# The cells from the clock ports to the switch output, with the enable
# registers, stay as written, so that both phases of clk_full keep matched
# delays. They are found by walking back from the output NAND.
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

set kept {}
set pending [get_cells u_switch.out_nand]
while {[llength $pending]} {
  set pending [lassign $pending cell]
  if {[lsearch -exact $kept $cell] >= 0} {
    continue
  }
  lappend kept $cell
  if {[dict exists $registers [get_full_name $cell]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend pending [get_cells -of_objects $driver]
    }
  }
}
foreach cell $kept {
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# The clk_cfg gate's enable also feeds the toggle and the cfg_phase port. The
# gate gets a buffer of its own on that net, so that repair can still buffer
# the rest of it.
set buffer [insert_buffer -load_pins [get_pins u_cfg_gate.gate/GATE] -buffer_cell sg13g2_buf_2 \
  -buffer_name cfg_enable_buffer]
[[ord::get_db_block] findInst [get_full_name $buffer]] rename cfg_enable_buffer
set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]

# The switch's synchronizers in each input clock's domain get buffers of
# their own on that clock, at most 8 clock pins each and both stages of a
# synchronizer on the same buffer, so that each port and each buffer drives
# at most the Liberty fanout limit of 8: clk_hold has 16 loads in the switch
# (five synchronizers), clk_full 12 (four). The enable, token and handshake
# registers and the gates stay on the port, which then drives 8 and 5 pins.
foreach {port domain} {clk_hold hold clk_full full} {
  set by_sync [dict create]
  foreach pin [get_pins u_switch.u_${domain}_*/CLK] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^(u_switch\.u_[a-z_]+)\.} $cell -> sync]} {
      utl::error FLW 50 "Synchronizer register $cell has no synchronizer name."
    }
    dict lappend by_sync $sync $pin
  }
  set groups {}
  set group {}
  foreach sync [lsort [dict keys $by_sync]] {
    set pins [dict get $by_sync $sync]
    if {[llength $group] + [llength $pins] > 8} {
      lappend groups $group
      set group {}
    }
    lappend group {*}$pins
  }
  lappend groups $group
  set index 0
  foreach loads $groups {
    set name [expr {$index == 0 ? "${port}_sync_buffer" : "${port}_sync_buffer_$index"}]
    set buffer [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_2 -buffer_name $name]
    [[ord::get_db_block] findInst [get_full_name $buffer]] rename $name
    set_dont_touch $name
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
    utl::info FLW 42 "$port: [llength $loads] synchronizer clock pins behind $name."
    incr index
  }
}

# clk_scan drives the two test muxes, which are kept, so it gets its port
# buffer here.
set buffer [insert_buffer -net clk_scan -buffer_cell sg13g2_buf_4 -buffer_name clk_scan_buffer]
[[ord::get_db_block] findInst [get_full_name $buffer]] rename clk_scan_buffer
set_dont_touch clk_scan_buffer
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells clk_scan_buffer] -filter "direction == output"]]

# test muxes, clk_cfg gate and forwarded clock buffer
set_dont_touch [get_cells {u_core_mux.mux u_fab_mux.mux u_cfg_gate.gate u_core_out.buffer}]

# test_mode reaches only kept cells, in front of which repair cannot buffer,
# so it gets its port buffer here and the net behind it is left alone.
set buffer [insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_buffer]
set_dont_touch $buffer
set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]

# synchronizers
# The first stage of each synchronizer drives its second stage alone.
foreach first [get_cells *.stage1*] {
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $first -filter "direction == output"]]
}
