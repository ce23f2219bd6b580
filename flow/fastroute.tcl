# Signals use Metal2 to TopMetal2; Metal1 serves only for pin access. The
# clk trunk, the one net left marked as a clock at global route
# (flow/clock_layers.tcl), runs on TopMetal1 and TopMetal2 over the macro
# strips, which block Metal1 to Metal4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock TopMetal1-TopMetal2

# Metal2 and Metal3 lose most capacity to pin access and the vias of the
# rails, so the global router keeps them emptier than the upper layers.
# Metal4 to TopMetal2 keep 8%. With 15% global route did not converge on the
# RTL and straps of run r8 (6,399 overflow, most on TopMetal2, whose keep-out
# bands already take its space beside the straps). With none it converged,
# but the detailed router stalled near 250 shorts over bank 7, where the
# grid's straps take much of Metal4 to TopMetal1 (r8, stopped in its 18th
# iteration). With 8% the same placement routed with no overflow and no
# violation in 14 iterations, but run r9's placement, made with 8%, did not
# route (6,654 overflow): the channel between banks 6 and 7 is marginal at
# its west entrance whatever the derate.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.08
