# straps from the core supply pads to the core ring
# Each of the ten core supply pads gets one strap of its own, from its ring to
# the pad's own supply pin, so that every pad is a feed point of the grid and
# none relies on the bus inside the pad ring. A strap of the outer ring's net
# runs on TopMetal2 to the pad. A strap of the inner ring's net must cross the
# outer ring, so it runs on the layer that the outer ring does not use there.
# Across the strap, shapes of the other net keep 5 um of clearance, the
# TopMetal2 spacing for wide lines (TM2.bR). A top-metal line wider than
# 30 um needs a slit (Slt.c), so each strap is drawn as strips of at most
# 28 um, 5 um apart, and its cuts keep clear of the grid's own cuts, which
# the straps of run r7 overlapped at the east and west rings (TV2.a, TV2.b).
global block via_master via_pitch via_margin ring_length cut_clearance grid
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set via_master [$tech findVia TopVia2EWNS]
set clearance [ord::microns_to_dbu 5.0]
set via_pitch [ord::microns_to_dbu 2.0]
set via_margin [ord::microns_to_dbu 1.0]
set ring_length [ord::microns_to_dbu 1000]
set strip_limit [ord::microns_to_dbu 28.0]
set strip_gap [ord::microns_to_dbu 5.0]
set cut_clearance [ord::microns_to_dbu 1.6]
set same_clearance [ord::microns_to_dbu 2.5]
set strip_least [ord::microns_to_dbu 8.0]
set grid [ord::microns_to_dbu 0.005]

# supply pin rectangles of a pad master, moved to the placed pad
proc pad_pin_rects {inst pin_name layer_name} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set rects {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer_name} continue
      set corners {}
      foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        switch [$inst getOrient] {
          R0    {lappend corners $x $y}
          MX    {lappend corners $x [expr {$height - $y}]}
          MY    {lappend corners [expr {$width - $x}] $y}
          R180  {lappend corners [expr {$width - $x}] [expr {$height - $y}]}
          R90   {lappend corners [expr {$height - $y}] $x}
          R270  {lappend corners $y [expr {$width - $x}]}
          MXR90 {lappend corners $y $x}
          MYR90 {lappend corners [expr {$height - $y}] [expr {$width - $x}]}
        }
      }
      lassign $corners x1 y1 x2 y2
      lappend rects [list [expr {[$box xMin] + min($x1, $x2)}] [expr {[$box yMin] + min($y1, $y2)}] \
                          [expr {[$box xMin] + max($x1, $x2)}] [expr {[$box yMin] + max($y1, $y2)}]]
    }
  }
  return $rects
}

# the pin rectangle nearest the core
proc nearest_to_core {rects edge} {
  set best ""
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set distance [dict get [dict create north $y1 south [expr {-$y2}] east $x1 west [expr {-$x2}]] $edge]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $rect]
    }
  }
  return [lindex $best 1]
}

# the ring segment of a net along one edge of the core
proc ring_segment {net edge} {
  set core [$::block getCoreArea]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set rect [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      set found [switch $edge {
        north {expr {[$wire getDX] > $::ring_length && [$wire yMin] > [$core yMax]}}
        south {expr {[$wire getDX] > $::ring_length && [$wire yMax] < [$core yMin]}}
        east  {expr {[$wire getDY] > $::ring_length && [$wire xMin] > [$core xMax]}}
        west  {expr {[$wire getDY] > $::ring_length && [$wire xMax] < [$core xMin]}}
      }]
      if {$found} {
        return [list [[$wire getTechLayer] getName] $rect]
      }
    }
  }
  error "no ring segment of [$net getName] on the $edge edge"
}

# the intervals of [low, high] left free by the blocked intervals
proc free_ranges {low high blocked} {
  set free [list [list $low $high]]
  foreach block_range $blocked {
    lassign $block_range b1 b2
    set next {}
    foreach range $free {
      lassign $range f1 f2
      if {$b2 <= $f1 || $b1 >= $f2} {
        lappend next $range
        continue
      }
      if {$b1 > $f1} {lappend next [list $f1 $b1]}
      if {$b2 < $f2} {lappend next [list $b2 $f2]}
    }
    set free $next
  }
  return $free
}

# the extents of the vias up to TopMetal2 already in a rectangle, widened by
# the clearance that a new cut keeps from them
proc top_cut_keepouts {rect} {
  lassign $rect r1 r2 r3 r4
  set keepouts {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
        if {[$wire xMax] < $r1 || [$wire xMin] > $r3 || [$wire yMax] < $r2 || [$wire yMin] > $r4} continue
        lappend keepouts [list [expr {[$wire xMin] - $::cut_clearance}] [expr {[$wire yMin] - $::cut_clearance}] \
                               [expr {[$wire xMax] + $::cut_clearance}] [expr {[$wire yMax] + $::cut_clearance}]]
      }
    }
  }
  return $keepouts
}

# TopVia2 cuts on a grid inside the overlap of two rectangles
proc add_cuts {swire rect_a rect_b} {
  lassign $rect_a a1 a2 a3 a4
  lassign $rect_b b1 b2 b3 b4
  set x1 [expr {max($a1, $b1) + $::via_margin}]
  set y1 [expr {max($a2, $b2) + $::via_margin}]
  set x2 [expr {min($a3, $b3) - $::via_margin}]
  set y2 [expr {min($a4, $b4) - $::via_margin}]
  if {$x2 < $x1 || $y2 < $y1} {
    error "strap and ring or pin overlap too little for a cut"
  }
  set keepouts [top_cut_keepouts [list $x1 $y1 $x2 $y2]]
  set columns [expr {($x2 - $x1) / $::via_pitch + 1}]
  set rows [expr {($y2 - $y1) / $::via_pitch + 1}]
  set x0 [expr {($x1 + $x2 - ($columns - 1) * $::via_pitch) / 2 / $::grid * $::grid}]
  set y0 [expr {($y1 + $y2 - ($rows - 1) * $::via_pitch) / 2 / $::grid * $::grid}]
  set cuts 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + $column * $::via_pitch}]
      set y [expr {$y0 + $row * $::via_pitch}]
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout k1 k2 k3 k4
        if {$x >= $k1 && $x <= $k3 && $y >= $k2 && $y <= $k4} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $::via_master $x $y STRIPE
        incr cuts
      }
    }
  }
  return $cuts
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set pin_name [expr {$master_name eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [$block findNet [expr {$pin_name eq "vdd" ? "VDD" : "VSS"}]]
  set other [$block findNet [expr {$pin_name eq "vdd" ? "VSS" : "VDD"}]]

  set box [$inst getBBox]
  set edge [expr {[$box yMin] > [$core yMax] ? "north" : [$box yMax] < [$core yMin] ? "south" :
                  [$box xMin] > [$core xMax] ? "east" : "west"}]
  set upright [expr {$edge in {north south}}]

  # layers
  lassign [ring_segment $net $edge] ring_layer ring_rect
  lassign [ring_segment $other $edge] other_layer other_rect
  set outer [expr {[dict get [dict create north [expr {[lindex $ring_rect 1] > [lindex $other_rect 1]}] \
                                           south [expr {[lindex $ring_rect 1] < [lindex $other_rect 1]}] \
                                           east  [expr {[lindex $ring_rect 0] > [lindex $other_rect 0]}] \
                                           west  [expr {[lindex $ring_rect 0] < [lindex $other_rect 0]}]] $edge]}]
  set layer_name [expr {!$outer && $other_layer eq "TopMetal2" ? "TopMetal1" : "TopMetal2"}]
  set layer [$tech findLayer $layer_name]

  # the pad's pin: TopMetal2 where the pad has one near the core, else its TopMetal1 bus
  set pin_layer TopMetal2
  set pin_rect [nearest_to_core [pad_pin_rects $inst $pin_name TopMetal2] $edge]
  set pin_side [dict get [dict create north [lindex $pin_rect 1] south [lindex $pin_rect 3] \
                                      east [lindex $pin_rect 0] west [lindex $pin_rect 2]] $edge]
  set bond_side [dict get [dict create north [$box yMax] south [$box yMin] east [$box xMax] west [$box xMin]] $edge]
  if {$pin_rect eq "" || abs($pin_side - $bond_side) < [ord::microns_to_dbu 100]} {
    set pin_layer TopMetal1
    set pin_rect [nearest_to_core [pad_pin_rects $inst $pin_name TopMetal1] $edge]
  }
  lassign $pin_rect p1 p2 p3 p4

  # along the strap: from the core side of the ring to the far side of the pin
  lassign $ring_rect r1 r2 r3 r4
  switch $edge {
    north {set along [list $r2 $p4]}
    south {set along [list $p2 $r4]}
    east  {set along [list $r1 $p3]}
    west  {set along [list $p1 $r3]}
  }

  # across the strap: the pin's width, clear of the other net on the strap's layer
  set across [expr {$upright ? [list $p1 $p3] : [list $p2 $p4]}]
  # Shapes of the same net that run along the strap (the core straps that
  # end on the ring) keep 2.5 um too, since a strip beside one would leave a
  # notch narrower than the spacing rule.
  set blocked {}
  foreach {blocking_net gap} [list $other $clearance $net $same_clearance] {
    foreach swire [$blocking_net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$blocking_net eq $net && ($upright ? [$wire getDX] >= [$wire getDY] : [$wire getDY] >= [$wire getDX])} continue
        set wire_along [expr {$upright ? [list [$wire yMin] [$wire yMax]] : [list [$wire xMin] [$wire xMax]]}]
        if {[lindex $wire_along 1] <= [lindex $along 0] || [lindex $wire_along 0] >= [lindex $along 1]} continue
        set wire_across [expr {$upright ? [list [$wire xMin] [$wire xMax]] : [list [$wire yMin] [$wire yMax]]}]
        lappend blocked [list [expr {[lindex $wire_across 0] - $gap}] [expr {[lindex $wire_across 1] + $gap}]]
      }
    }
  }

  # the strap as strips in each free range, and its cuts
  set swire [odb::dbSWire_create $net ROUTED]
  set cuts 0
  set drawn 0
  set strip_count 0
  foreach range [free_ranges {*}$across $blocked] {
    lassign $range c1 c2
    if {$c2 - $c1 < $strip_least} continue
    set strips [expr {($c2 - $c1 + $strip_gap + $strip_limit + $strip_gap - 1) / ($strip_limit + $strip_gap)}]
    set strip_width [expr {($c2 - $c1 - ($strips - 1) * $strip_gap) / $strips / $grid * $grid}]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set s1 [expr {($c1 + $grid - 1) / $grid * $grid + $strip * ($strip_width + $strip_gap)}]
      set s2 [expr {$s1 + $strip_width}]
      set strap [expr {$upright ? [list $s1 [lindex $along 0] $s2 [lindex $along 1]] : [list [lindex $along 0] $s1 [lindex $along 1] $s2]}]
      odb::dbSBox_create $swire $layer {*}$strap STRIPE
      if {$ring_layer ne $layer_name} {
        incr cuts [add_cuts $swire $strap $ring_rect]
      }
      if {$pin_layer ne $layer_name} {
        incr cuts [add_cuts $swire $strap $pin_rect]
      }
      incr drawn $strip_width
      incr strip_count
    }
  }
  if {$drawn < [ord::microns_to_dbu 20]} {
    error "[$inst getName]: less than 20 um of strips for its strap"
  }
  puts "[$inst getName]: $layer_name strap of $strip_count strips, [format %.1f [ord::dbu_to_microns $drawn]] um\
    in all, to its $pin_layer pin, $cuts cuts"
}
