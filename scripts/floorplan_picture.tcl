# Writes runs/floorplan.png, a small picture of the placed database that shows
# the floorplan: the macros, the cells of each unit in a colour of their own,
# the fabric spine and the pins. Run from the project's root with
# QT_QPA_PLATFORM=offscreen:
#   openroad -no_splash -exit scripts/floorplan_picture.tcl
# PICTURE_ODB and PICTURE_PNG override the database and the image.
set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "build/flow/results/ihp-sg13g2/crocus_dre/base/3_place.odb"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "runs/floorplan.png"}]
if {![file exists $odb]} {
  puts "floorplan_picture: FAIL missing database $odb"
  exit 1
}
read_db $odb

# highlight groups by unit; the GUI gives each group its own colour
set groups {
  0 {u_slice*}
  1 {u_cpl_in.*}
  2 {u_readout.* u_out_buf.*}
  3 {u_regs.* u_events.* u_desc_in.* u_sequencer.*}
  4 {u_fab_stage*}
  5 {u_switch.* u_core_mux.* u_fab_mux.* u_core_out.* u_cfg_gate.* *clk_*buffer*}
}

set view [open build/floorplan_view.tcl w]
puts $view "gui::fit"
puts $view "gui::set_display_controls \"*\" visible false"
puts $view "gui::set_display_controls \"Instances/*\" visible true"
puts $view "gui::set_display_controls \"Instances/Physical/*\" visible false"
puts $view "gui::set_display_controls \"Misc/Instances/*\" visible false"
puts $view "gui::set_display_controls \"Shape Types/Pins\" visible true"
puts $view "gui::set_display_controls \"Layers/*\" visible true"
puts $view "gui::set_display_controls \"Nets/*\" visible false"
set counts {}
foreach {group patterns} $groups {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        puts $view "gui::highlight_inst {$name} $group"
        incr count
        break
      }
    }
  }
  lappend counts "group $group: $count"
}
puts $view "save_image -resolution 3.0 $image"
close $view
puts "floorplan_picture: [join $counts {, }]"
gui::show "source build/floorplan_view.tcl" false
