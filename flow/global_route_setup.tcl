source flow/rc.tcl
source flow/clock_layers.tcl
source flow/tm2_keepout.tcl
source flow/pad_ring_keepout.tcl
