# clock layers
# The global router takes its clock nets from the timing graph, whatever
# their signal type in the database: every net of the trees, from the clock
# pads and the generated clocks down to the register clock pins (1,908 nets
# in run r17). The range below asks for TopMetal1 and TopMetal2
# on them, for the branches that cross the macro strips and for the lowest
# resistance on the long branches, but the router does not keep to it. In
# run r17's routed layout 43 of the 230 mm of clock wire lay on TopMetal1 and
# TopMetal2, 267 of the 1,902 clock nets had any wire there, and 445 ran more
# than 100 um below TopMetal1 (Metal2 62 mm, Metal3 64 mm, Metal4 21 mm,
# Metal5 39 mm). The leaf nets to the register pins take most of the lower
# layers. The tree's nets keep their clock type, so that an ECO keeps their
# wires when a neighbouring cell changes (flow/eco.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock TopMetal1-TopMetal2

set block [ord::get_db_block]
set marked 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr marked
  }
}
puts "clock layers: TopMetal1 and TopMetal2 asked for the clock nets, $marked nets marked as clocks in the database"
