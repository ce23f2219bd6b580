# Signals use Metal2 to TopMetal2; Metal1 serves only for pin access. The
# clk trunk, the one net left marked as a clock at global route
# (flow/clock_layers.tcl), runs on TopMetal1 and TopMetal2 over the macro
# strips, which block Metal1 to Metal4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock TopMetal1-TopMetal2

# Metal2 and Metal3 lose most capacity to pin access and the vias of the
# rails, so the global router keeps them emptier than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
