# clk trunk
# The net from the clk pad to the root buffer of the tree is the trunk. It
# is marked as a clock net, so that the global router keeps it on the clock
# layers.
set block [ord::get_db_block]
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set trunk [$pad_pin getNet]
$trunk setSigType CLOCK
lassign [$pad_pin getAvgXY] found pad_x pad_y
foreach pin [$trunk getITerms] {
  if {$pin eq $pad_pin} continue
  lassign [[$pin getInst] getLocation] x y
  puts "clk trunk: [$trunk getName] to [[$pin getInst] getName] ([[[$pin getInst] getMaster] getName])\
    at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um,\
    [ord::dbu_to_microns [expr {abs($x - $pad_x) + abs($y - $pad_y)}]] um from the pad"
}

# repair after the tree
# The port delays follow the tree (the mean clock arrival at the registers),
# so the constraints are read again once it is built, and only then are setup
# and hold repaired, at the slow and the fast corner together.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_tns
report_wns
repair_timing_helper
detailed_placement
check_placement -verbose

report_tns
report_wns
report_worst_slack -min
