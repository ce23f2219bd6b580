# clock layers
# The router keeps every net marked as a clock, above the leaves, on
# TopMetal1 and TopMetal2. With all of the tree's nets there, those two
# layers crowded beside the power straps and global route did not converge
# (run r4), so only the clk trunk stays marked and the tree's own nets, whose
# buffers stand in the channels, route as signals.
set block [ord::get_db_block]
set trunk ""
foreach inst [$block getInsts] {
  if {[string match clk_trunk_driver* [$inst getName]]} {
    set trunk [[$inst findITerm X] getNet]
  }
}
if {$trunk eq ""} {
  error "no clk trunk driver in the database"
}
set unmarked 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && $net ne $trunk} {
    $net setSigType SIGNAL
    incr unmarked
  }
}
puts "clock layers: [$trunk getName] stays on the clock layers, $unmarked clock nets route as signals"
