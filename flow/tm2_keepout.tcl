# TopMetal2 keep-out beside wide supply lines
# A TopMetal2 line wider than 5 um that runs beside another for more than
# 50 um needs 5 um of space (TM2.bR). The straps and rings keep that among
# themselves, but routed signals came within 2.2 to 4.2 um of the straps at
# 39 places (run r5), so a 5 um routing obstruction lines both long sides of
# every such supply line before global route.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set band [ord::microns_to_dbu 5.0]
set wide [ord::microns_to_dbu 5.0]
set long [ord::microns_to_dbu 50.0]
set die [$block getDieArea]
set bands 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} continue
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      if {min($x2 - $x1, $y2 - $y1) <= $wide || max($x2 - $x1, $y2 - $y1) <= $long} continue
      if {$y2 - $y1 > $x2 - $x1} {
        set sides [list [list [expr {$x1 - $band}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $band}] $y2]]
      } else {
        set sides [list [list $x1 [expr {$y1 - $band}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $band}]]]
      }
      foreach side $sides {
        lassign $side bx1 by1 bx2 by2
        set bx1 [expr {max($bx1, [$die xMin])}]; set by1 [expr {max($by1, [$die yMin])}]
        set bx2 [expr {min($bx2, [$die xMax])}]; set by2 [expr {min($by2, [$die yMax])}]
        odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2
        incr bands
      }
    }
  }
}
puts "tm2 keep-out: $bands bands of 5 um beside TopMetal2 supply lines"
