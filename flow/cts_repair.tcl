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

# clk trunk
# The net from the clk pad to the root buffers of the tree is the trunk. The
# pad's own output is slow into that much wire, so a strong buffer beside the
# pad drives it. The trunk is marked as a clock net, so that the global
# router keeps it on the clock layers.
set block [ord::get_db_block]
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set trunk [$pad_pin getNet]
lassign [$pad_pin getAvgXY] found pad_x pad_y
lassign [nearest_row_point $block $pad_x $pad_y] driver_x driver_y
insert_buffer -net [$trunk getName] -buffer_cell sg13g2_buf_16 \
  -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
  -buffer_name clk_trunk_driver -net_name clk_pad_out
set trunk [$block findNet [$trunk getName]]
$trunk setSigType CLOCK
foreach pin [$trunk getITerms] {
  lassign [[$pin getInst] getLocation] x y
  puts "clk trunk: [$trunk getName] reaches [[$pin getInst] getName] ([[[$pin getInst] getMaster] getName])\
    at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

# macro clock pins
# Each macro's clock pins get a buffer of their own, of the leaves' size,
# beside the pins and driven from the parent of the nearest register leaf,
# so they see the latency of that leaf's registers.
set groups [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend groups [list $inst_name $net_name] $pin_name
}
set count 0
dict for {key pin_names} $groups {
  lassign $key inst_name net_name
  set macro [$block findInst $inst_name]
  lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [$block getInsts] {
    if {![regexp "^clkbuf_leaf_\[0-9\]+_[string map {. \\.} $net_name](_regs)?\$" [$leaf getName]]} continue
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    error "no leaf of $net_name can take the clock of $inst_name"
  }
  set leaf [lindex $best 1]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clk_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  lassign [nearest_row_point $block $pin_x $pin_y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "macro clock: $inst_name [join $pin_names {, }] from [$leaf getName]'s parent,\
    [ord::dbu_to_microns [expr {round([lindex $best 0])}]] um away"
  incr count
}

# strobe drivers
# The inverters that turn the gated nclk into the NAND strobes drive the
# pads, and repair leaves clock paths alone, so they are sized up here.
set strong [[ord::get_db] findMaster sg13g2_inv_8]
foreach pad {u_pad_nand_we_n u_pad_nand_re_n} {
  set net [[[$block findInst $pad] findITerm c2p] getNet]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      $inst swapMaster $strong
      puts "strobe driver: [$inst getName] for $pad is now [$strong getName]"
    }
  }
}

# repair after the tree
# The constraints are read again once the tree is built, and only then are
# setup and hold repaired, at the slow and the fast corner together.
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_tns
report_wns
repair_timing_helper
detailed_placement
check_placement -verbose

report_tns
report_wns
report_worst_slack -min
