# Signals use Metal2 to TopMetal1; Metal1 serves only for pin access. The
# nets of the clock trees are given TopMetal1 and TopMetal2 for the macro
# strips, which block Metal1 to Metal4, though the router puts most clock
# wire lower (flow/clock_layers.tcl, which sets the same ranges for global
# route after the tree). TopMetal2 carries no signal: its
# keep-out bands beside the straps (flow/tm2_keepout.tcl) leave it few
# tracks, and when the channel between banks 6 and 7 crowded at its west
# entrance the layer assignment spilled onto it (runs r8 and r9: 5,989 and
# 6,199 overflow on TopMetal2). Without signals there, r9's placement routed
# with no overflow and no detailed-route violation.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1 -clock TopMetal1-TopMetal2

# Metal2 and Metal3 lose most capacity to pin access and the vias of the
# rails, so the global router keeps them emptier than the upper layers.
# Metal4 and above keep 8%: with none, the detailed router stalled near 250
# shorts over bank 7, where the grid's straps take much of Metal4 to
# TopMetal1 (run r8, stopped in its 18th iteration).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.08
