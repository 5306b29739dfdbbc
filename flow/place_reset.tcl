# core reset branch for the port registers
# The core reset is asserted at a clk_core edge and reaches about 6,000
# registers through a deep buffer tree. The registers that drive an output
# port or feed a register on clk_cfg then change through their clear pins
# within the same cycle, a path that the repairs do not see, because static
# timing follows clear pins only on request. Those registers get a branch of
# their own straight from the synchronizer, which their small number keeps
# shallow. scripts/reset_paths.tcl times these paths on the final layout.
set block [ord::get_db_block]

# last stage of the core reset synchronizer
set last_stage {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset.* [$inst getName]] && [[$inst getMaster] isSequential]
      && ![string match *.stage1* [$inst getName]]} {
    lappend last_stage $inst
  }
}
if {[llength $last_stage] != 1} {
  utl::error FLW 72 "Expected one last stage in u_core_reset, found [llength $last_stage]."
}
set root [[$last_stage findITerm Q] getNet]

# clear pins on the reset tree, through its buffers
set reset_pins [dict create]
set tree_nets [list $root]
set pending [list $root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        dict set reset_pins [string map {\\ ""} [$inst getName]] $iterm
      }
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets $output
        lappend pending $output
      }
    }
  }
}

# registers that reach an output port or a register on clk_cfg
set endpoints [get_ports -filter "direction == output" {recon_* cmd_* desc_ready cpl_tready hold_ack cfg_phase axil_* cfg_irq}]
lappend endpoints {*}[all_registers -clock clk_cfg -data_pins]
set moved {}
foreach cell [get_fanin -to $endpoints -startpoints_only -only_cells] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[dict exists $reset_pins $name]} {
    lappend moved [dict get $reset_pins $name]
  }
}
if {[llength $moved] == 0} {
  utl::error FLW 73 "No register on the core reset tree reaches an output or clk_cfg."
}

# the branch
# A tree built here by halving the sinks' spread, at most eight loads a
# buffer. Left to the repair after placement, the net became a chain of weak
# buffers 3.7 ns deep.
proc reset_group_location {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# items are {object x y}; groups of at most eight, split along the wider side
proc reset_split {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_split [lrange $sorted 0 [expr {$half - 1}]]] [reset_split [lrange $sorted $half end]]]
}

set level_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set items {}
foreach iterm $moved {
  set location [[$iterm getInst] getLocation]
  lappend items [list $iterm [lindex $location 0] [lindex $location 1]]
}
set level 0
set count 0
while {1} {
  set groups [reset_split $items]
  set top [expr {[llength $groups] == 1}]
  set cell [expr {$top ? "sg13g2_buf_16" : [lindex $level_cells [expr {min($level, 2)}]]}]
  set next {}
  foreach group $groups {
    set name [expr {$top ? "core_port_reset_buffer" : "core_port_reset_buffer_${level}_$count"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block [expr {$top ? "core_port_rst_n" : "core_port_rst_n_${level}_$count"}]]
    [$buffer findITerm X] connect $net
    foreach item $group {
      set load [lindex $item 0]
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $net
      }
    }
    if {$top} {
      set location [$last_stage getLocation]
    } else {
      set location [reset_group_location $group]
    }
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] {*}$location]
    incr count
  }
  if {$top} {
    [$buffer findITerm A] connect $root
    break
  }
  set items $next
  incr level
}

# a stronger last stage for the two trees
$last_stage swapMaster [[ord::get_db] findMaster sg13g2_dfrbpq_2]

# buffers of the old tree left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach net $tree_nets {
    if {$net eq $root || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
    incr removed
    set again 1
    break
  }
}
utl::info FLW 74 "Core reset: [llength $moved] port and register-bus registers on core_port_rst_n behind $count buffers in [expr {$level + 1}] levels, [expr {[dict size $reset_pins] - [llength $moved]}] on the main tree, $removed empty buffers removed."
