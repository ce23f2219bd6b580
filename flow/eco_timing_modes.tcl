# Setup and hold of the test and MBIST modes on a routed database, one mode a
# session (ECO_TIMING_MODE), with the SPEF that flow/eco_timing.tcl extracted
# from the same database at the same corner.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_TIMING_ODB)
set mode $::env(ECO_TIMING_MODE)
set corner $::env(CORNERS)
set design [file rootname [file tail $::env(ECO_TIMING_ODB)]]
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(OBJECTS_DIR)/${design}_$corner.spef

puts "eco timing of $design in $mode at the $corner corner:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 5 -format end -digits 3
