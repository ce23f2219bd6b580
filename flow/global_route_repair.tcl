# repair after the antenna repair
# The stage's antenna repair places its diodes and jumpers after the timing
# repair (run r14: 580 diodes and 434 jumpers). The diodes count as loads, so
# every one of r14's 31 core fanout pins over the limit at the end of the
# stage drove one, and hold at the fast corner fell from +0.051 ns after the
# hold repair to -0.168 ns. The electrical limits, setup and hold are
# therefore repaired on the final routes and the changed nets routed again.
# The electrical repair runs after the timing repair too, because the timing
# repair's load splitting left sg13g2_buf_1 drivers on 0.6 pF at the ECO's
# input of run r15.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
repair_design_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt

# The changed nets take new routes, which can be longer than their estimate
# in the repair: in run r16 the host response paths read -0.885 ns at the
# end of the stage, and one more timing repair on those routes met them with
# eight resized cells and two buffers. So the timing repair runs once more.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing

# drivers left over their limits
# The last repair_design of run r21 found 12 slew and capacitance pins and
# changed no cell, and one sg13g2_buf_1 that it left on 1 mm of wire read
# 0.42 pF of 0.30 pF at the ECO's input. Each driver of a pin over its limit,
# or within the stage's repair margin of it, takes the next size, and the
# step repeats, since a bigger cell loads its own driver more. Without the
# margin two drivers still read 0.30 pF at the ECO's input (trial r22a). No
# buffer is added beside a driver of the largest size, since it would
# shorten no wire (the bank 5 data inputs, 450 um from their sg13g2_buf_16
# wire buffers, read over their slew limit on this estimate only).
source flow/clock_procs.tcl
source flow/repair_procs.tcl
global_route -start_incremental
for {set pass 1} {$pass <= 4} {incr pass} {
  if {[upsize_limit_violators [ord::get_db_block] grt 0 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)] == 0} {
    break
  }
  estimate_parasitics -global_routing
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_limit_repair.rpt
estimate_parasitics -global_routing

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 100000
}
set core 0
foreach line [split $electrical "\n"] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && ![regexp {^(u|g)_pad} $pin]} {
    incr core
  }
}
puts "global route: $core core pins over their slew, capacitance or fanout limit"
