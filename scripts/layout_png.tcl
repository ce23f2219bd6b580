# picture of a database for the run records
#   openroad -gui -no_init -exit scripts/layout_png.tcl with LAYOUT_ODB and LAYOUT_PNG set
read_db $::env(LAYOUT_ODB)

set view [open $::env(LAYOUT_PNG).tcl w]
puts $view "gui::set_display_controls {*} visible false
gui::set_display_controls {Instances/*} visible true
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Layers/*} visible false
gui::set_display_controls {Misc/Scale bar} visible true
gui::fit
save_image -width 800 [file normalize $::env(LAYOUT_PNG)]
exit"
close $view
gui::show "source $::env(LAYOUT_PNG).tcl" false
