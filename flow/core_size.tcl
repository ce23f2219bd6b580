# Sizes the square core from the synthesized netlist, so that its standard
# cells, scan registers included, and the macros fill 53% of it, and writes
# flow/core_side.mk for DIE_AREA and CORE_AREA. Run it through ORFS (make
# core-size) at the first synthesis and again at RTL freeze.

set utilization 0.53

# The core and the die margin are whole multiples of 30.24 um, the least
# common multiple of the site width (0.48) and the row height (3.78), so rows
# fill the core exactly.
set grid 30.24

# The pad ring takes 140 um for bond pads and seal ring and 180 um for the
# pads, and the core ring 40 um inside it: about 360 um a side.
set margin [expr {12 * $grid}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
set block [ord::get_db_block]

proc tally {block} {
  set cells 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match sg13g2_tie* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flops
    }
  }
  return [list $cells $flops $cell_area $macro_area]
}

lassign [tally $block] synth_cells flops synth_area macro_area

# As the floorplan starts, the flow removes the synthesis buffers
# (REMOVE_ABC_BUFFERS) and every register but the TAP's takes its scan twin,
# so the core is sized for those cells. Tie cells are left out of the count,
# as the utilization check leaves them out.
remove_buffers
set tap_registers [get_cells -filter "ref_name =~ sg13g2_*df*" u_core.u_tap.*]
set_dont_touch $tap_registers
scan_replace
lassign [tally $block] cells flops cell_area macro_area

set side [expr {round(sqrt(($cell_area + $macro_area) / $utilization) / $grid) * $grid}]
set die [expr {$side + 2 * $margin}]
set reached [expr {($cell_area + $macro_area) / ($side * $side)}]

puts [format "cells %d as placed at the floorplan, ties aside (%d synthesized), flops %d" $cells $synth_cells $flops]
puts [format "cell area %.0f um2 (%.0f synthesized), macro area %.0f um2" $cell_area $synth_area $macro_area]
puts [format "core side %.2f um, die side %.2f um, utilization %.1f%%" $side $die [expr {100 * $reached}]]

set out [open flow/core_side.mk w]
puts $out "# Written by flow/core_size.tcl from the synthesized netlist; do not edit."
puts $out [format "# %d cells as placed at the floorplan, ties aside (%d synthesized), %d flops" $cells $synth_cells $flops]
puts $out [format "export SYNTH_CELL_AREA  = %.0f" $cell_area]
puts $out [format "export SYNTH_MACRO_AREA = %.0f" $macro_area]
puts $out [format "export CORE_SIDE        = %.2f" $side]
puts $out [format "export DIE_AREA         = 0 0 %.2f %.2f" $die $die]
puts $out [format "export CORE_AREA        = %.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
close $out
