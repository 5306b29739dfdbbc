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

# SRAM branch
# The SRAM clock pins get a tree of their own, rooted on the trunk beside the
# root buffer, so that the balancing step can set their advance on the
# register mean. On the core tree the tree builder hung them where its macro
# clustering fell, 0.8 to 1.7 ns ahead depending on the placement.
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_sram_root_buffer]
set sram_clock [odb::dbNet_create $block clk_sram]
$sram_clock setSigType CLOCK
[$branch findITerm A] connect $trunk
[$branch findITerm X] connect $sram_clock
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $trunk} {
      utl::error FLW 44 "[$inst getName]/$pin is not on the core trunk."
    }
    $iterm disconnect
    $iterm connect $sram_clock
    incr sram_pins
  }
}
if {$sram_pins != 16} {
  utl::error FLW 45 "Expected 16 SRAM clock pins, found $sram_pins."
}
$branch setOrient [$root getOrient]
$branch setLocation [expr {$mux_x + [[$root getMaster] getWidth]}] $root_y
$branch setPlacementStatus PLACED

# synchronizer leaves
# The net between two synchronizer stages is kept, so hold repair cannot pad a
# skew between their leaves. Each synchronizer on a tree therefore gets a leaf
# buffer of its own, placed with both stages, and the tree builder takes the
# buffer's input for one sink. The buffer and its net must not share a name,
# or a SPEF reader takes the net's nodes for the buffer's pins. Placed side by side without it, the tree's sink
# clustering still split two of them, and placed on one spot it left one
# stage without a clock.
set tree_nets [list $trunk [$block findNet clk_cfg] [$block findNet clk_fab_tree]]
set leaves 0
foreach first [$block getInsts] {
  if {![string match {*.stage1$*} [$first getName]] || ![[$first getMaster] isSequential]} {
    continue
  }
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend second [$iterm getInst]
    }
  }
  if {[llength $second] != 1} {
    utl::error FLW 46 "[$first getName] drives [llength $second] second stages, expected one."
  }
  set second [lindex $second 0]
  set clock [[$second findITerm CLK] getNet]
  if {[$clock getName] ne [[[$first findITerm CLK] getNet] getName]} {
    utl::error FLW 55 "[$first getName] and [$second getName] are on different clock nets before the tree."
  }
  if {[lsearch -exact $tree_nets $clock] < 0} {
    continue
  }
  set name clk_sync_leaf_$leaves
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
  set leaf [odb::dbNet_create $block $name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $clock
  [$buffer findITerm X] connect $leaf
  foreach stage [list $first $second] {
    set pin [$stage findITerm CLK]
    $pin disconnect
    $pin connect $leaf
  }
  lassign [$second getLocation] second_x second_y
  set width [[$second getMaster] getWidth]
  $first setLocation [expr {$second_x + $width}] $second_y
  $first setOrient [$second getOrient]
  $buffer setLocation [expr {$second_x + 2 * $width}] $second_y
  $buffer setOrient [$second getOrient]
  $buffer setPlacementStatus PLACED
  utl::info FLW 47 "[$first getName] and [$second getName] on $name from [$clock getName]"
  incr leaves
}
if {$leaves == 0} {
  utl::error FLW 56 "No synchronizer found on a clock tree."
}

global_connect
