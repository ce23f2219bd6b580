# Signals use Metal2 to TopMetal2; Metal1 serves only for pin access. The
# clk trunk, the one net left marked as a clock at global route
# (flow/clock_layers.tcl), runs on TopMetal1 and TopMetal2 over the macro
# strips, which block Metal1 to Metal4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock TopMetal1-TopMetal2

# Metal2 and Metal3 lose most capacity to pin access and the vias of the
# rails, so the global router keeps them emptier than the upper layers.
# The upper layers take no derate: with 15% on Metal4 to TopMetal2 the
# router needed 12 extra iterations in run r7, and on the RTL and straps of
# run r8 it did not converge in 30 (6,399 overflow, 5,989 of it on
# TopMetal2, whose keep-out bands beside the straps already take its space).
# Without it the same placement routed with no overflow after 5, Metal4 to
# TopMetal2 at 1 to 15% usage.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
