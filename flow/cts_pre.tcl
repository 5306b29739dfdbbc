# tree roots by the cells that drive them
# The core tree, the clk_cfg tree and the fabric tree are named here so that
# the tree builder starts below the clock switch and the test muxes, whose
# matched cells must stay as they are.
set block [ord::get_db_block]
foreach {name inst pin} {clk_core u_core_mux.mux X clk_cfg u_cfg_gate.gate GCLK clk_fab_tree u_fab_mux.mux X} {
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
