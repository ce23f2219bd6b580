source flow/rc.tcl
source flow/clock_layers.tcl
source flow/tm2_keepout.tcl
