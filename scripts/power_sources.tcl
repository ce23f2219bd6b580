# Feed points for static IR drop, one at each core supply pad.
# The pad ring carries each supply in a bus inside the pad cells, which the
# layout does not hold as wires. Every core supply pad has a strap of its own
# to the core ring (flow/pad_straps.tcl), and its bond pad feeds that strap
# where the strap meets the pad's pin, so each source lies there.
# Prints the [power] sources lines of signoff/archerfish.toml, and fails
# unless each supply net has five distinct points.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# a bad input for the check: the straps of one pad taken out of the database
if {[info exists ::env(POWER_DROP_STRAP)]} {
  set pad [[$block findInst $::env(POWER_DROP_STRAP)] getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire xMin] < [$pad xMax] && [$wire xMax] > [$pad xMin]
            && [$wire yMin] < [$pad yMax] && [$wire yMax] > [$pad yMin]} {
          odb::dbSBox_destroy $wire
        }
      }
    }
  }
}

set failed 0
foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set points {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $master} continue
    set pad [$inst getBBox]
    set edge [expr {[$pad yMin] > [$core yMax] ? "north" : [$pad yMax] < [$core yMin] ? "south" :
                    [$pad xMin] > [$core xMax] ? "east" : "west"}]

    # the strap that runs from the core ring into this pad; of a strap drawn
    # as strips, the strip nearest the pad's centre
    set point ""
    set nearest ""
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
        set in_pad [expr {[$wire xMin] < [$pad xMax] && [$wire xMax] > [$pad xMin]
                          && [$wire yMin] < [$pad yMax] && [$wire yMax] > [$pad yMin]}]
        set reaches_ring [switch $edge {
          north {expr {[$wire yMin] < [$pad yMin] && [$wire yMin] > [$core yMax]}}
          south {expr {[$wire yMax] > [$pad yMax] && [$wire yMax] < [$core yMin]}}
          east  {expr {[$wire xMin] < [$pad xMin] && [$wire xMin] > [$core xMax]}}
          west  {expr {[$wire xMax] > [$pad xMax] && [$wire xMax] < [$core xMin]}}
        }]
        if {!$in_pad || !$reaches_ring} continue

        # 5 um in from the strap's end in the pad, over the pad's pin
        set inset [ord::microns_to_dbu 5.0]
        switch $edge {
          north {set x [expr {([$wire xMin] + [$wire xMax]) / 2}]; set y [expr {[$wire yMax] - $inset}]}
          south {set x [expr {([$wire xMin] + [$wire xMax]) / 2}]; set y [expr {[$wire yMin] + $inset}]}
          east  {set x [expr {[$wire xMax] - $inset}]; set y [expr {([$wire yMin] + [$wire yMax]) / 2}]}
          west  {set x [expr {[$wire xMin] + $inset}]; set y [expr {([$wire yMin] + [$wire yMax]) / 2}]}
        }
        if {$edge in {north south}} {
          set offset [expr {abs($x - ([$pad xMin] + [$pad xMax]) / 2)}]
        } else {
          set offset [expr {abs($y - ([$pad yMin] + [$pad yMax]) / 2)}]
        }
        if {$nearest ne "" && $offset >= $nearest} continue
        set nearest $offset
        set point [format {["%s", %.2f, %.2f]} [[$wire getTechLayer] getName] \
                     [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
    if {$point eq ""} {
      puts stderr "FAIL [$inst getName]: no strap of $net_name from the core ring into the pad"
      set failed 1
      continue
    }
    puts stderr "[$inst getName]: $point"
    if {$point ni $points} {
      lappend points $point
    }
  }
  if {[llength $points] < 5} {
    puts stderr "FAIL $net_name: [llength $points] distinct feed points, 5 core supply pads"
    set failed 1
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
if {$failed} {
  exit 1
}
