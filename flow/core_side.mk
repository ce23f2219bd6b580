# Written by flow/core_size.tcl from the synthesized netlist; do not edit.
# 33219 cells as placed at the floorplan, ties aside (42976 synthesized), 7447 flops
export SYNTH_CELL_AREA  = 688875
export SYNTH_MACRO_AREA = 1597291
export CORE_SIDE        = 2086.56
export DIE_AREA         = 0 0 2812.32 2812.32
export CORE_AREA        = 362.88 362.88 2449.44 2449.44
