source flow/clock_procs.tcl

# clk trunk
# The net from the clk pad to the root buffers of the tree is the trunk. The
# pad's own output is slow into that much wire, so a strong buffer beside the
# pad drives it. The trunk is marked as a clock net, so that the global
# router gives it the clock layers' range.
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

# read strobe latency
# The dies drive nand_dq up to 22 ns after nand_re_n falls, and the byte is
# taken on a falling clk edge 29.66 ns after the strobe left the core. Run r5
# missed that by 1.12 ns, because the strobe reached its pad 9.9 ns after the
# clk edge: eleven tree levels to the nclk phase registers, a slow phase
# register, OR gate and mux, and the strobe gate beside the mux, 650 um from
# its pad, driving the wire on its own. The phase registers now take the
# clock four levels above their leaf, that path is sized up, and the read
# strobe's gate and inverter stand beside its pad, so the tree drives the long
# wire. The write strobe stays where it was, because the NAND outputs are
# timed to it and a faster write strobe leaves them less time.

set phase_clocks {}
foreach name {u_core.u_clkrst.rise_phase u_core.u_clkrst.fall_phase} {
  foreach inst [$block getInsts] {
    if {![string match "$name\$*" [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    set driver [clock_source [$pin getNet]]
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set pin [$driver findITerm A]
    }
    lappend phase_clocks $pin
    $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
  }
}
if {[llength $phase_clocks] != 2} {
  error "found [llength $phase_clocks] nclk phase registers, expected 2"
}
set tap [[lindex $phase_clocks 0] getNet]
for {set level 0} {$level < 4} {incr level} {
  set tap [[[clock_source $tap] findITerm A] getNet]
}
buffer_clock_pins $block [[ord::get_db] findMaster sg13g2_buf_16] $tap $phase_clocks clkbuf_nclk_phase clk_nclk_phase
puts "read strobe: nclk phase registers clocked from [$tap getName]"
foreach {name master} {u_core.u_clkrst.u_nclk_gate.u_cell sg13g2_or2_2 u_core.u_clkrst.u_nclk_mux.u_cell sg13g2_mux2_2} {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# In run r17 the read capture still missed setup by 0.13 ns at the slow
# corner. The placer had left the nclk mux 440 um west of the OR gate and the
# phase registers, so nclk crossed that distance twice, out to the mux and
# back to the root of the nclk tree beside the OR gate, and the OR gate and
# the mux took 0.98 ns. The mux and the root buffers that it drives now stand
# beside the OR gate.
set mux [$block findInst u_core.u_clkrst.u_nclk_mux.u_cell]
lassign [[[$block findInst u_core.u_clkrst.u_nclk_gate.u_cell] findITerm X] getAvgXY] found x y
lassign [nearest_row_point $block $x $y] x y
set nclk_cells [list $mux]
foreach pin [[[$mux findITerm X] getNet] getITerms] {
  if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
    lappend nclk_cells [$pin getInst]
  }
}
foreach inst $nclk_cells {
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "read strobe: [$inst getName] moved [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] um to the OR gate"
}

set pad_pin [[$block findInst u_pad_nand_re_n] findITerm c2p]
set inverter [clock_source [$pad_pin getNet]]
set gate [clock_source [[$inverter findITerm A] getNet]]
lassign [$pad_pin getAvgXY] found pad_x pad_y
lassign [nearest_row_point $block $pad_x $pad_y] x y
foreach inst [list $gate $inverter] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "read strobe: [$gate getName] and [$inverter getName] moved beside u_pad_nand_re_n"

# far register sinks
# The tree builder can hang a register straight on a net whose driver stands
# far away: in run r7 two registers sat 473 and 650 um from the buffer of a
# level-8 net and saw 247 ps of clock slew at the typical corner (150 ps
# allowed). Registers more than 150 um from the clock buffer that drives
# them take a buffer of the driver's size at their centre, on the same net.
set far_limit [ord::microns_to_dbu 150]
set far_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach pin [$net getITerms] {
    if {$pin eq $driver || [$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match clkload* [$inst getName]] || [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    lassign [$pin getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $pin
    }
  }
  if {![llength $far]} continue
  buffer_clock_pins $block [[$driver getInst] getMaster] $net $far clkbuf_far_$far_count clk_far_$far_count
  incr far_count
}
puts "far sinks: $far_count clock nets gave their far registers a buffer of their own"

# clock fanout
# The tree builder gave the root of the tck tree 16 buffers to drive (run r5),
# over the kit's fanout limit of 8, so a clock net with more loads than that
# is split among buffers of the driver's size beside groups of its loads.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin } else { lappend loads $pin }
  }
  if {$driver eq "" || [llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
  }}} $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    buffer_clock_pins $block [[$driver getInst] getMaster] $net $members \
      "clkbuf_split_${group}_[$net getName]" "[$net getName]_split_$group"
  }
  puts "clock fanout: [$net getName] split into $groups branches of at most $size loads"
}

# repair after the tree
# The constraints are read again once the tree is built, and only then are
# setup and hold repaired, at the slow and the fast corner together.
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
estimate_parasitics -placement
source flow/clock_edges.tcl

estimate_parasitics -placement

report_tns
report_wns
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

report_tns
report_wns
report_worst_slack -min

# clock buffers without load
# The tree builder also builds a tree for the one macro clock sink that it
# sees on core_clk, and by the end of this stage its sink hangs elsewhere,
# which leaves that tree's buffers driving nothing. They are removed, from
# the leaves up, once nothing else moves clock sinks.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![[$inst getMaster] isCore]} continue
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output $pin
      }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    puts "clock buffer without load: [$inst getName] removed"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
