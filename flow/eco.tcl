# ECO on the routed database
# Runs in the eco variant, reads the routed database of the base variant and
# writes 6_1_fill.odb, from which the final stage writes the views.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
set block [ord::get_db_block]
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# timing on the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: routed timing, both corners in one session"
report_tns
report_wns
report_worst_slack -min

remove_fillers

# hold repair
# Repair works on the extracted parasitics. After routing, the SRAM inputs
# missed hold at the fast corner by up to 0.32 ns (run r5), which placement
# estimates had not shown. The flow's session holds both corners, in which
# the forwarded NAND strobes read setup misses that do not exist, so setup is
# neither repaired nor allowed to stop the hold repair here. In run r5 the
# repair inserted no buffer both with and without that allowance, so the
# cause is still open and the final stage does not take this stage.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
detailed_placement
check_placement -verbose

# Every signal net loses its wires and is routed again from fresh guides.
# Rerouting only the nets of new and moved cells stopped the detailed router
# on non-orthogonal wires that the repair had left on other nets (run r5).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -congestion_iterations 30 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antennas of the nets routed again
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

file mkdir $::env(RESULTS_DIR)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
