# tree roots by the cells that drive them
# The core tree, the clk_cfg tree and the fabric tree are named here so that
# the tree builder starts below the clock switch and the test muxes, whose
# matched cells must stay as they are.
set block [ord::get_db_block]
foreach {name inst pin} {clk_cfg u_cfg_gate.gate GCLK clk_fab_tree u_fab_mux.mux X} {
  set net [[[$block findInst $inst] findITerm $pin] getNet]
  if {[$net getName] ne $name} {
    $net rename $name
  }
}

# The tree builder reconnects the clock pins of every register and of the
# cells that hang on a tree, so their dont_touch marks are lifted until the
# tree is built.
foreach register [all_registers -cells] {
  unset_dont_touch $register
}
unset_dont_touch [get_cells {u_cfg_gate.gate u_core_out.buffer}]

# core tree root buffer
# The core test mux is a small cell, so a strong buffer beside it drives the
# trunk. Left to the tree builder, the root buffer landed far from the mux,
# whose slow edge then cost 0.9 ns of insertion delay. It is fixed, because
# the tree builder otherwise moves its root to the middle of the sinks.
set mux [$block findInst u_core_mux.mux]
set source [[$mux findITerm X] getNet]
$source rename clk_core_source
set trunk [odb::dbNet_create $block clk_core]
$trunk setSigType CLOCK
foreach iterm [$source getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $trunk
  }
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_core_root_buffer]
[$root findITerm A] connect $source
[$root findITerm X] connect $trunk
# The row of clock cells beside the mux is full, so the buffer goes on the
# row above it; beside the mux it lay on u_fab_mux.mux.
lassign [$mux getLocation] mux_x mux_y
set root_y [expr {$mux_y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $root_y} {
    $root setOrient [$row getOrient]
  }
}
$root setLocation $mux_x $root_y
$root setPlacementStatus FIRM
global_connect
