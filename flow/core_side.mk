# Written by flow/core_size.tcl from the first synthesis; do not edit.
# 39062 cells as placed at the floorplan (43092 synthesized), 7200 flops
export SYNTH_CELL_AREA  = 615394
export SYNTH_MACRO_AREA = 1597291
export CORE_SIDE        = 2056.32
export DIE_AREA         = 0 0 2782.08 2782.08
export CORE_AREA        = 362.88 362.88 2419.20 2419.20
