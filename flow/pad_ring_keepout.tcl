# pad ring keep-out
# The global router saw free tracks over the pad cells and bond pads and sent
# nets crowded out of the channel between banks 6 and 7 round the east pad
# ring, where detailed routing met the pads' own metal (run r12: about 300
# shorts that it did not clear). Every routing layer loses its capacity from
# 25 um outside the pad cells' inner edge to the die edge, which leaves their
# core-side pins, at most 22 um deep, within reach.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set west [$die xMin]
set east [$die xMax]
set south [$die yMin]
set north [$die yMax]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} {
    set west [expr {max($west, [$box xMax])}]
  } elseif {[$box xMin] >= [$core xMax]} {
    set east [expr {min($east, [$box xMin])}]
  } elseif {[$box yMax] <= [$core yMin]} {
    set south [expr {max($south, [$box yMax])}]
  } elseif {[$box yMin] >= [$core yMax]} {
    set north [expr {min($north, [$box yMin])}]
  }
}

set depth [ord::microns_to_dbu 25.0]
set bands [list \
  [list [$die xMin] [$die yMin] [expr {$west - $depth}] [$die yMax]] \
  [list [expr {$east + $depth}] [$die yMin] [$die xMax] [$die yMax]] \
  [list [$die xMin] [$die yMin] [$die xMax] [expr {$south - $depth}]] \
  [list [$die xMin] [expr {$north + $depth}] [$die xMax] [$die yMax]]]
foreach band $bands {
  set region [lmap value $band {ord::dbu_to_microns $value}]
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}
puts "pad ring keep-out: pad cells' inner edges at [lmap value [list $west $east $south $north] {ord::dbu_to_microns $value}] um"
