# clock layers
# The global router takes its clock nets from the timing graph, whatever
# their signal type in the database: every net of the trees, from the clock
# pads and the generated clocks down to the register clock pins (1,935 nets
# in run r13). It routes them within the clock range, TopMetal1 and
# TopMetal2, and the detailed router keeps to those guides. The range is
# chosen for the branches that cross the macro strips, which block Metal1 to
# Metal4, and for the lowest resistance on the long branches to the banks.
# Run r14 met the clock-pin slew (72 ps at the typical corner) and the skew
# of every domain with it, and global route converged with the tree there.
# The tree's nets keep their clock type, so that an ECO keeps their wires
# when a neighbouring cell changes (flow/eco.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock TopMetal1-TopMetal2

set block [ord::get_db_block]
set marked 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr marked
  }
}
puts "clock layers: TopMetal1 and TopMetal2 for the clock nets, $marked nets marked as clocks in the database"
