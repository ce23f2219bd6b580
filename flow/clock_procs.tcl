# procedures shared by the placement repair, the tree stage and the ECO

proc nearest_row_point {block x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - [ord::microns_to_dbu 10])}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}

proc clock_source {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  error "clock net [$net getName] has no driver"
}

# a buffer driven from source that takes the clock pins over, at their centre
proc buffer_clock_pins {block master source pins buffer_name net_name} {
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set net [odb::dbNet_create $block $net_name]
  if {$buffer eq "NULL" || $net eq "NULL"} {
    error "$buffer_name or $net_name already exists"
  }
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [nearest_row_point $block [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# latest arrival of one source edge of a clock at a pin, in seconds, or empty
proc source_latency {pin clock source} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ \S+ [v^]max (\S+) ([v^]) \(clock prop\)} $tag -> name mark]} continue
      if {$name ne $clock || ($mark eq "^") != ($source eq "rise")} continue
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
      if {$latest eq "" || $latency > $latest} {
        set latest $latency
      }
    }
    $paths finish
  }
  return $latest
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers clocked apart on purpose for pin timing, as listed under
# [[timing.offset]] in the sign-off configuration: the nclk phase registers
# and the NAND read capture registers. The tree stage and the ECO leave them
# where they are.
proc clocked_apart {name} {
  foreach pattern {u_core.u_clkrst.rise_phase* u_core.u_clkrst.fall_phase* u_core.u_nand.read_byte*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
