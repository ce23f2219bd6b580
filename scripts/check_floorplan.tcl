# Holds a placed database and the flow's settings to the floorplan and scan
# targets. It runs through ORFS, which supplies the settings:
#   make -f flow/flow.mk check-floorplan
# A FAIL line makes it exit with 1; NOT RUN marks what the database cannot
# show yet (chains before stitching).

set utilization 0.53
set tolerance 0.01
set edge_margin 20.0
set keepout 20.0
set back_gap 40.0
set channel 100.0
set open_front 150.0
set chains 8

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization
set side [um [$core dx]]
verdict "core square" [expr {[$core dx] == [$core dy]}] "[um [$core dx]] x [um [$core dy]] um"
set wanted [lmap value $::env(CORE_AREA) {expr {round($value * 1000)}}]
set found [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {round([um $value] * 1000)}}]
verdict "core as sized" [expr {$wanted eq $found}] "CORE_AREA $::env(CORE_AREA)"
set sized [expr {($::env(SYNTH_CELL_AREA) + $::env(SYNTH_MACRO_AREA)) / ($side * $side)}]
verdict "utilization at synthesis" [expr {abs($sized - $utilization) <= $tolerance}] \
  [format "%.1f%% of the core (target %.0f%%, within %.0f points)" [expr {100 * $sized}] [expr {100 * $utilization}] [expr {100 * $tolerance}]]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
puts [format "NOTE utilization as placed: %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / ($side * $side)}] $cell_area $macro_area]

# macros by name
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set banks {}
set maps {}
set lists {}
foreach inst $macros {
  switch -glob -- [$inst getName] {
    u_core.u_store.* { lappend banks $inst }
    u_core.u_map.* { lappend maps $inst }
    u_core.u_freelist.* { lappend lists $inst }
  }
}
verdict "macro count" [expr {[llength $banks] == 8 && [llength $maps] == 2 && [llength $lists] == 1}] \
  "[llength $banks] banks, [llength $maps] map macros, [llength $lists] free list"

# macro orientation
set turned {R90 R270}
set unturned {R0 MX}
set wrong {}
foreach inst [lrange $banks 0 3] {
  if {[$inst getOrient] ni $turned} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
foreach inst [concat [lrange $banks 4 7] $maps $lists] {
  if {[$inst getOrient] ni $unturned} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
verdict "macro orientation" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "banks 0-3 turned (R90, R270), the rest unturned (R0, MX)"}]

# The side of a macro that its signal pins lie on.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x0 [expr {min($x0, [$pin xMin])}]; set y0 [expr {min($y0, [$pin yMin])}]
    set x1 [expr {max($x1, [$pin xMax])}]; set y1 [expr {max($y1, [$pin yMax])}]
  }
  set distance [dict create \
    south [expr {$y0 - [$box yMin]}] north [expr {[$box yMax] - $y1}] \
    west [expr {$x0 - [$box xMin]}] east [expr {[$box xMax] - $x1}]]
  set spread [dict create south [expr {$y1 - $y0}] north [expr {$y1 - $y0}] west [expr {$x1 - $x0}] east [expr {$x1 - $x0}]]
  set best ""
  dict for {side gap} $distance {
    if {$gap < 1000 && [dict get $spread $side] < 10000 && $best eq ""} { set best $side }
  }
  return $best
}

# The strip of the given depth in front of a side of a box, in microns.
proc front {box side depth} {
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  switch $side {
    south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    west { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc microns {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {max($dx, $dy)}]
}

# keep-outs
set core_box [microns $core]
set wrong {}
foreach inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 - $cx0 < $edge_margin - 0.01 || $y0 - $cy0 < $edge_margin - 0.01 || $cx1 - $x1 < $edge_margin - 0.01 || $cy1 - $y1 < $edge_margin - 0.01} {
    lappend wrong [$inst getName]
  }
}
verdict "macros inside the core margin" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "every macro $edge_margin um or more inside the core edge"}]

set wrong {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set distance [gap [microns [$a getBBox]] [microns [$b getBBox]]]
    if {$distance < $back_gap - 0.01} { lappend wrong [format "%s %s %.1f um" [$a getName] [$b getName] $distance] }
  }
}
verdict "macro spacing" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "$back_gap um or more between any two macros"}]

set crowded 0
set example ""
foreach inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  set halo [list [expr {$x0 - $keepout + 0.01}] [expr {$y0 - $keepout + 0.01}] [expr {$x1 + $keepout - 0.01}] [expr {$y1 + $keepout - 0.01}]]
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    if {[overlaps $halo [microns [$cell getBBox]]]} {
      incr crowded
      set example "[$cell getName] near [$inst getName]"
    }
  }
}
verdict "macro keep-outs" [expr {!$crowded}] \
  [expr {$crowded ? "$crowded cells within $keepout um of a macro, such as $example" : "no cell within $keepout um of a macro"}]

# pin sides
# A pin edge faces either another macro's pin edge across a channel of at
# least $channel um, or at least $open_front um of open core.
set sides [dict create]
foreach inst $macros { dict set sides [$inst getName] [pin_side $inst] }
set opposite {south north north south east west west east}
set wrong {}
set pairs {}
foreach inst $macros {
  set side [dict get $sides [$inst getName]]
  set strip [front [$inst getBBox] $side $open_front]
  lassign $strip x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    lappend wrong "[$inst getName] faces the core edge"
    continue
  }
  foreach other $macros {
    if {$other eq $inst || ![overlaps $strip [microns [$other getBBox]]]} continue
    set distance [gap [microns [$inst getBBox]] [microns [$other getBBox]]]
    if {[dict get $sides [$other getName]] eq [dict get $opposite $side] && $distance >= $channel - 0.01} {
      lappend pairs [lsort [list [$inst getName] [$other getName]]]
    } else {
      lappend wrong [format "%s faces the back of %s at %.0f um" [$inst getName] [$other getName] $distance]
    }
  }
}
set pairs [lsort -unique $pairs]
verdict "macro pin sides" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $pairs] face-to-face pairs, every other pin edge facing open core"}]

# Bank channels open toward the merge logic: south for the north block,
# west for the east block.
set wrong {}
foreach {first second mouth} [list [lindex $banks 0] [lindex $banks 1] south [lindex $banks 2] [lindex $banks 3] south \
    [lindex $banks 4] [lindex $banks 5] west [lindex $banks 6] [lindex $banks 7] west] {
  set pair [lsort [list [$first getName] [$second getName]]]
  if {$pair ni $pairs} {
    lappend wrong "[lindex $pair 0] and [lindex $pair 1] are no face-to-face pair"
    continue
  }
  lassign [microns [$first getBBox]] ax0 ay0 ax1 ay1
  lassign [microns [$second getBBox]] bx0 by0 bx1 by1
  if {$mouth eq "south"} {
    set strip [list [expr {min($ax1, $bx1)}] [expr {min($ay0, $by0) - $open_front}] [expr {max($ax0, $bx0)}] [expr {min($ay0, $by0)}]]
  } else {
    set strip [list [expr {min($ax0, $bx0) - $open_front}] [expr {min($ay1, $by1)}] [expr {min($ax0, $bx0)}] [expr {max($ay0, $by0)}]]
  }
  foreach other $macros {
    if {[overlaps $strip [microns [$other getBBox]]]} { lappend wrong "the channel of [lindex $pair 0] is closed by [$other getName]" }
  }
}
verdict "bank channels" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "north block channels open south, east block channels open west"}]

# pads
# Each signal pad stands on the edge that the Pads table gives, clk is the
# first pad of the west edge from the south, and each edge has its core and
# I/O supply pads, the core ones within the span of a macro strip on that edge.
proc pad_edge {die inst} {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  lassign [microns $die] dx0 dy0 dx1 dy1
  set distance [dict create west [expr {$x0 - $dx0}] east [expr {$dx1 - $x1}] south [expr {$y0 - $dy0}] north [expr {$dy1 - $y1}]]
  set best west
  dict for {edge value} $distance { if {$value < [dict get $distance $best]} { set best $edge } }
  return $best
}

# The first pattern that matches a port gives its edge.
set pad_edges {
  clk west host_adv_n north host_ad* west hclk north host_a* north host_be_n* north host_ce_n north
  host_we_n north host_oe_n north host_wait north nand_* east tck south jtag_* south rclk south
  ring_* south rst_n south
}
set wrong {}
set signal_pads 0
set west_pads {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} { set pad [$iterm getInst] }
  }
  if {$pad eq ""} { lappend wrong "$port has no pad"; continue }
  incr signal_pads
  set edge [pad_edge $die $pad]
  set expected ""
  foreach {pattern side} $pad_edges {
    if {$expected eq "" && [string match $pattern $port]} { set expected $side }
  }
  if {$edge ne $expected} { lappend wrong "$port on the $edge edge, not $expected" }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} continue
  if {[pad_edge $die $inst] eq "west"} { lappend west_pads [list [lindex [microns [$inst getBBox]] 1] $inst] }
}
set first [lindex [lsort -real -index 0 $west_pads] 0 1]
set clk_pad ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad"} { set clk_pad [$iterm getInst] }
}
if {$first ne $clk_pad} { lappend wrong "clk is not the south-west pad" }
verdict "signal pad sides" [expr {![llength $wrong] && $signal_pads == 58}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "$signal_pads signal pads on their edges, clk at the south-west corner"}]

# The macro strip of an edge is the run of macros within 300 um of it,
# channels and gaps between them included.
proc strips {macros core_box edge} {
  lassign $core_box cx0 cy0 cx1 cy1
  set spans {}
  foreach macro $macros {
    lassign [microns [$macro getBBox]] mx0 my0 mx1 my1
    set reach [dict get [dict create west [expr {$mx0 - $cx0}] east [expr {$cx1 - $mx1}] south [expr {$my0 - $cy0}] north [expr {$cy1 - $my1}]] $edge]
    if {$reach > 300} continue
    lappend spans [expr {$edge in {west east} ? [list $my0 $my1] : [list $mx0 $mx1]}]
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] - [lindex $merged end 1] < 200} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

set supplies [dict create]
set wrong {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} continue
  set edge [pad_edge $die $inst]
  dict lappend supplies "$edge $master" $inst
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set along [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    set near 0
    foreach span [strips $macros $core_box $edge] {
      if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} { set near 1 }
    }
    if {!$near} { lappend wrong "[$inst getName] ($edge) is beside no macro strip" }
  }
}
set counts {west 1 north 1 east 2 south 1}
foreach {edge count} $counts {
  foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss} {
    set found [expr {[dict exists $supplies "$edge $master"] ? [llength [dict get $supplies "$edge $master"]] : 0}]
    if {$found != $count} { lappend wrong "$found $master on the $edge edge, not $count" }
  }
}
foreach edge {west north east} {
  foreach master {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
    if {![dict exists $supplies "$edge $master"] || [llength [dict get $supplies "$edge $master"]] != 1} { lappend wrong "no single $master on the $edge edge" }
  }
}
verdict "supply pads" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "five core pairs beside the macro strips, three I/O pairs"}]

# routing layers
set tech_top [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]] getName]
set low $::env(MIN_ROUTING_LAYER)
set high $::env(MAX_ROUTING_LAYER)
verdict "routing layers" [expr {$low in {Metal1 Metal2} && $high eq "TopMetal2" && $tech_top eq "TopMetal2"}] \
  "routing on $low to $high, Metal1 for pin access, top layer of the kit $tech_top"

# chains
# Each chain runs from u_core.scan_in[i] through the SCD pins and lockup
# latches to the buffer that drives u_core.scan_out[i].
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
    if {$driver eq ""} break
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $cell]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [expr {$net eq "NULL" ? "" : [$net getName]}] $inverted]
}

# The next scan input on a net, through the buffers that repair put in.
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$name eq "SCD" || ($name eq "D" && [string match scan_lockup_* [$inst getName]]) || \
          ($name eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
        return $iterm
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return ""
}

set registers {}
set stitched 0
foreach inst $cells {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} continue
  lappend registers $inst
  if {[$scan_in getNet] ne "NULL"} { incr stitched }
}
set tap_in_chains [llength [lsearch -all -glob [lmap inst $registers {$inst getName}] u_core.u_tap.*]]
set tap_registers [llength [lmap inst $cells {
  if {![string match u_core.u_tap.* [$inst getName]] || ![string match sg13g2_df* [[$inst getMaster] getName]]} continue
  set inst
}]]
if {!$stitched} {
  puts "NOT RUN chains: [llength $registers] scan registers, none stitched yet"
} else {
  set lengths {}
  set wrong {}
  set seen 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [$block findNet [format {u_core.scan_in\[%d\]} $chain]]
    set length 0
    set previous ""
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
      incr steps
      set next [next_in_chain $net]
      if {$next eq ""} { lappend wrong "chain $chain is open after [expr {$previous eq {} ? {its scan input} : [$previous getName]}]"; break }
      set inst [$next getInst]
      if {[string match scan_out_buffer_* [$inst getName]]} {
        if {[[[$inst findITerm X] getNet] getName] ne [format {u_core.scan_out\[%d\]} $chain]} { lappend wrong "chain $chain ends on another scan output" }
        if {[string match *sync_meta* [$previous getName]]} { lappend wrong "chain $chain ends on a synchronizer's first stage" }
        break
      }
      if {[string match scan_lockup_* [$inst getName]]} {
        set net [[$inst findITerm Q] getNet]
        set latched 1
        continue
      }
      if {$previous ne ""} {
        set from [clock_root [$previous findITerm CLK]]
        set to [clock_root [$inst findITerm CLK]]
        if {$from ne $to && ![lindex $from 1] && ![info exists latched]} {
          lappend wrong "chain $chain changes domain without a lockup latch after [$previous getName]"
        }
      }
      unset -nocomplain latched
      incr length
      set previous $inst
      set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    incr seen $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict "chain count and balance" [expr {$longest - $shortest <= 1 && $shortest > 0}] "lengths [join $lengths { }]"
  verdict "chain coverage" [expr {$seen == [llength $registers] && !$tap_in_chains}] \
    "$seen of [llength $registers] scan registers in the chains, $tap_registers TAP registers outside"
  verdict "chain structure" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "lockup latches at every domain change, no chain ends on a synchronizer's first stage"}]
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
