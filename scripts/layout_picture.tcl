# Writes runs/layout.png from the final database (run from the project's root
# with QT_QPA_PLATFORM=offscreen).
set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "build/flow/results/ihp-sg13g2/crocus_dre/base/6_final.odb"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "runs/layout.png"}]
read_db $odb

set view [open build/layout_view.tcl w]
puts $view "gui::fit"
puts $view "gui::set_display_controls \"*\" visible false"
puts $view "gui::set_display_controls \"Layers/*\" visible true"
puts $view "gui::set_display_controls \"Instances/*\" visible true"
puts $view "gui::set_display_controls \"Shape Types/*\" visible true"
puts $view "gui::set_display_controls \"Nets/*\" visible true"
puts $view "gui::set_display_controls \"Nets/Power\" visible false"
puts $view "gui::set_display_controls \"Nets/Ground\" visible false"
puts $view "gui::set_display_controls \"Instances/Physical/Fill cell\" visible false"
puts $view "gui::set_display_controls \"Misc/Instances/*\" visible false"
puts $view "save_image -resolution 2.5 $image"
close $view
gui::show "source build/layout_view.tcl" false
