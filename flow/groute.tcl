# Global route of the placed design, to judge the floorplan: overflow, maps
# of the congestion (build/flow/groute_congestion*.png) and the worst slack
# of each clock at the slow corner, with placement and then routing
# parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# worst setup slack of each path group (a group for each capturing clock,
# and one each for recovery checks and for bounded crossings)
proc report_clock_slacks {label} {
  puts "$label timing at the slow corner"
  report_checks -path_delay max -corner slow -group_path_count 1 -format end
}

estimate_parasitics -placement
report_clock_slacks placed

# Thirty rounds of rip-up show whether the overflow converges; what is left
# stays in the report rather than stopping the run.
source flow/pad_ring_keepout.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt \
  -congestion_iterations 30 -allow_congestion -verbose

estimate_parasitics -global_routing
report_clock_slacks routed

orfs_write_db $::env(RESULTS_DIR)/3_7_groute.odb

# congestion maps
# Macros and pads read as full on every layer, so each map shows one layer:
# Metal5, which carries the line bus across the blocks, and Metal4.
set view [open $::env(OBJECTS_DIR)/groute_view.tcl w]
puts $view "gui::set_display_controls {*} visible false
gui::set_display_controls {Instances/Macro} visible true
gui::set_display_controls {Instances/Pads/*} visible true
gui::set_display_controls {Misc/Scale bar} visible true
gui::set_display_controls {Heat Maps/Routing Congestion} visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit
gui::set_heatmap Routing Layer Metal5
gui::set_heatmap Routing Direction Horizontal
gui::set_heatmap Routing rebuild
save_image -width 1600 [file normalize $::env(WORK_HOME)/groute_congestion.png]
gui::set_heatmap Routing Layer Metal4
gui::set_heatmap Routing Direction Vertical
gui::set_heatmap Routing rebuild
save_image -width 1600 [file normalize $::env(WORK_HOME)/groute_congestion_metal4.png]"
close $view
gui::show "source $::env(OBJECTS_DIR)/groute_view.tcl" false
