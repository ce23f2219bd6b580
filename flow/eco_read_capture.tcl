# read capture registers beside their pads
# The global placer puts the NAND read capture registers by the sequencer,
# 1.2 to 1.8 mm south of the nand_dq pads, and each byte crosses that wire
# inside the dies' data window. In run r26 that took them 0.62 ns after the
# clk median for 0.28 ns of setup at the slow corner, the latest sinks of
# the domain and 0.94 ns after rise_phase, over the skew limit. Each
# register, the gates between its pad and its data pin, its tie cell and the
# inverter that clocks it alone now stand beside its pad, which takes the
# pad's load from about 0.3 pF to a few femtofarads. The long wires move to
# the clock of clkbuf_fall_*, which flow/eco_clock.tcl then takes up the
# tree, and to the half-cycle paths between the registers and the sequencer.
source flow/clock_procs.tcl

set block [ord::get_db_block]
set pads [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_pad_nand_dq\\?\[([0-7])\\?\]\.u_pad$} [$inst getName] -> bit]} {
    dict set pads $bit $inst
  }
}

# a cell that drives only the given pin
proc sole_driver {pin} {
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![[[$driver getInst] getMaster] isCore]} {
    return ""
  }
  return [$driver getInst]
}

set moved_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^u_core\.u_nand\.read_byte\\?\[([0-7])\\?\]} [$inst getName] -> bit]} continue
  if {![[$inst getMaster] isSequential]} continue
  if {![dict exists $pads $bit]} {
    error "no nand_dq pad for [$inst getName]"
  }
  set pad [dict get $pads $bit]
  lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y
  lassign [nearest_row_point $block $pad_x $pad_y] x y

  # the data gates, two levels back
  set group [list $inst]
  set frontier [list [$inst findITerm D]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach pin $frontier {
      set gate [sole_driver $pin]
      if {$gate eq "" || [[$gate getMaster] isSequential]} continue
      lappend group $gate
      foreach input [$gate getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }

  # tie cells and the clock inverter
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} continue
    set cell [sole_driver $pin]
    if {$cell eq ""} continue
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_tie* $master] || ([[$pin getMTerm] getName] eq "CLK" && [string match sg13g2_inv_* $master])} {
      lappend group $cell
    }
  }

  foreach cell $group {
    lassign [$cell getLocation] old_x old_y
    $cell setLocation $x $y
    puts "read capture: [$cell getName] ([[$cell getMaster] getName]) moved\
      [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] um to [$pad getName]"
  }
  lappend moved_cells {*}$group
}
set registers [llength [lmap cell $moved_cells {expr {[[$cell getMaster] isSequential] ? 1 : [continue]}}]]
if {$registers != 8} {
  error "read capture: $registers registers moved, expected 8"
}

# only the moved cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
