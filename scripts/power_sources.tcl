# Feed points for static IR drop, one for each core supply pad.
# The pad ring carries each supply in a bus inside the pad cells, which the
# layout does not hold as wires, and straps join that bus to the core ring
# at the pads of the east and west edges. The bond pad of a core supply pad
# feeds the strap nearest to it, so each source lies on that strap's outer
# end, where it meets the bus. The north and south pads have no strap of
# their own and share the nearest one, which leaves out the drop along the
# bus.
# Prints the [power] sources lines of signoff/archerfish.toml.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set points {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $master} continue
    set pad [$inst getBBox]
    set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    set best ""
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue

        # only straps that reach out of the core ring into the pad
        set inside [expr {[$wire xMin] >= [$pad xMin] && [$wire xMin] <= [$pad xMax]
                          || [$wire xMax] >= [$pad xMin] && [$wire xMax] <= [$pad xMax]
                          || [$wire yMin] >= [$pad yMin] && [$wire yMin] <= [$pad yMax]
                          || [$wire yMax] >= [$pad yMin] && [$wire yMax] <= [$pad yMax]}]
        set outside_core [expr {[$wire xMin] < [$core xMin] || [$wire xMax] > [$core xMax]
                                || [$wire yMin] < [$core yMin] || [$wire yMax] > [$core yMax]}]
        set short [expr {min([$wire getDX], [$wire getDY]) > 0 && max([$wire getDX], [$wire getDY]) < [ord::microns_to_dbu 100]}]
        if {!$outside_core || !$short} continue

        # the end of the strap that lies in the pad ring
        if {[$wire getDX] > [$wire getDY]} {
          set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
          set x [expr {[$wire xMin] < [$core xMin] ? [$wire xMin] : [$wire xMax]}]
        } else {
          set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set y [expr {[$wire yMin] < [$core yMin] ? [$wire yMin] : [$wire yMax]}]
        }
        set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y [[$wire getTechLayer] getName]]
        }
      }
    }
    if {$best eq ""} {
      error "no top-metal strap of $net_name near [$inst getName]"
    }
    lassign $best distance x y layer
    puts stderr "[$inst getName]: strap end [format %.1f [ord::dbu_to_microns [expr {round($distance)}]]] um from the pad centre"
    set point [format {["%s", %.2f, %.2f]} $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    if {$point ni $points} {
      lappend points $point
    }
  }
  set pads [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $master]]
  if {$pads != 5} {
    error "$net_name: $pads core supply pads, 5 expected"
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
