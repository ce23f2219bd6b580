# Functional ECO of release 1.2 on release 1.1's final database. Runs in the
# eco1 variant of the patched copy, starts from 6_start.odb (release 1.1's
# 6_final.odb) and writes 6_1_fill.odb, which the final stage reports and
# streams. Each step is an openroad session of its own (ECO1_STEP) with one
# corner loaded, as in flow/eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/clock_procs.tcl
source flow/repair_procs.tcl
set eco_script [file normalize [info script]]
set eco_step [expr {[info exists ::env(ECO1_STEP)] ? $::env(ECO1_STEP) : "all"}]

proc eco_session {name step corner script} {
  set ::env(ECO1_STEP) $step
  set ::env(CORNERS) $corner
  set log $::env(LOG_DIR)/5_5_eco1_$name.log
  set start [clock seconds]
  puts "eco1: $name at the $corner corner, log [file tail $log]"
  exec {*}$::env(OPENROAD_CMD) -no_splash $script |& tee $log >@ stdout
  puts "eco1: $name done in [expr {[clock seconds] - $start}] s"
  return $log
}

proc cell_record {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
  lsort [concat $pins [lmap port [$net getBTerms] { $port getName }]]
}

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_record $inst]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  list $cells $pins
}

# cells added, removed, resized and moved against a snapshot, and the nets
# whose pins changed
proc changes {block before} {
  lassign $before cells pins
  set result [dict create added {} removed {} resized {} moved {} nets {}]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $cells $name]} {
      dict lappend result added $name
      continue
    }
    set old [dict get $cells $name]
    set new [cell_record $inst]
    if {[lindex $old 0] ne [lindex $new 0]} {
      dict lappend result resized $name
    } elseif {$old ne $new} {
      dict lappend result moved $name
    }
  }
  dict for {name record} $cells {
    if {![dict exists $seen $name]} {
      dict lappend result removed $name
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict lappend result nets $net
    }
  }
  return $result
}

proc report_changes {label result} {
  set fillers 0
  foreach name [dict get $result added] {
    if {[string match *fill* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} { incr fillers }
  }
  puts "eco1: $label: [llength [dict get $result added]] cells added ($fillers fillers),\
    [llength [dict get $result removed]] removed, [llength [dict get $result resized]] resized,\
    [llength [dict get $result moved]] moved, [llength [dict get $result nets]] nets with changed pins"
  foreach kind {removed resized moved} {
    foreach name [dict get $result $kind] {
      puts "eco1:   $kind $name"
    }
  }
  foreach name [dict get $result added] {
    if {![string match *fill* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} { puts "eco1:   added $name" }
  }
}

# Nets whose pins changed lose their wires and get new guides; the rest keep
# their wires and guides.
proc route_globally {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(FASTROUTE_TCL)
  source flow/pad_ring_keepout.tcl
  foreach net $nets {
    grt::add_net_to_route $net
  }
  global_route -congestion_iterations 30 -verbose
}

# A logic cell whose output nets reach no pin, clock buffers included. The
# tree's dummy loads (clkload*) have no output net at all, and they stay,
# since they balance the tree.
proc dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *FILL* [$master getName]]} continue
    if {[regexp {sg13g2_(s?dfr|dll|dlh|s?lgcp|tie|antenna|decap|fill)} [$master getName]]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr outputs
      if {[llength [$net getBTerms]] > 0} { incr used; continue }
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} { incr used; break }
      }
    }
    if {$outputs > 0 && $used == 0} {
      lappend dead $inst
    }
  }
  return $dead
}

proc connect_pin {block name pin net} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# the database net of a source of the change list
proc source_net {block source user} {
  switch [lindex $source 0] {
    net {
      set net [$block findNet [lindex $source 1]]
    }
    pin {
      set inst [$block findInst [lindex $source 1]]
      if {$inst eq "NULL"} {
        error "eco1: no instance [lindex $source 1] in the database"
      }
      set iterm [$inst findITerm [lindex $source 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco1_net_[incr ::eco_nets]]
        $iterm connect $net
      }
    }
    const {
      set master [expr {[lindex $source 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[lindex $source 1] ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [$::db findMaster $master] eco1_tie_[incr ::eco_ties]]
      lappend ::added $tie
      set net [odb::dbNet_create $block eco1_tie_$::eco_ties]
      [$tie findITerm $pin] connect $net
    }
  }
  if {$net eq "NULL"} {
    error "eco1: no net for $source of $user"
  }
  return $net
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]
}

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  lsort -integer -index 0 [lmap candidate $candidates {
    lassign [$candidate getLocation] cx cy
    list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate
  }]
}

proc anchor_net {block name pin anchors {room 0}} {
  set inst [$block findInst $name]
  set candidates [lmap anchor $anchors {
    set found [$block findInst $anchor]
    expr {$found eq "NULL" ? [continue] : $found}
  }]
  set first ""
  foreach pair [nearest $inst $candidates] {
    set net [[[lindex $pair 1] findITerm $pin] getNet]
    if {$first eq ""} {
      set first $net
    }
    if {([$net getSigType] ne "CLOCK" && !$room) || [load_count $net] < 8} {
      puts "eco1: $name/$pin on [$net getName], the net of [[lindex $pair 1] getName]\
        [format %.1f [ord::dbu_to_microns [lindex $pair 0]]] um away"
      return $net
    }
  }
  if {$first eq ""} {
    error "eco1: no anchor of $name/$pin in the database"
  }
  return $first
}

proc nearest_scan_register {block inst} {
  set candidates [lmap other [$block getInsts] {
    expr {$other ne $inst && [$other findITerm SCE] ne "NULL" && [[$other findITerm SCE] getNet] ne "NULL" ? $other : [continue]}
  }]
  lindex [nearest $inst $candidates] 0 1
}

# Each new register goes next to the nearest register of its own clock and
# edge whose successor shares them, so that no lockup latch is needed. The
# chains may end at most one register apart: a chain takes new registers up
# to the longest length that allows, and every chain that would fall short
# of the shortest allowed length takes one first.
proc stitch_scan {block registers chains} {
  set lengths [lmap entry $chains { llength [dict get $entry members] }]
  set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $registers]}]
  set shortest [expr {$total / [llength $chains]}]
  set longest [expr {$shortest + ($total % [llength $chains] ? 1 : 0)}]

  # the nearest insertion point of each register in each chain
  set options {}
  foreach inst $registers {
    set clock [clock_of [$inst findITerm CLK]]
    for {set index 0} {$index < [llength $chains]} {incr index} {
      set entry [lindex $chains $index]
      set members [dict get $entry members]
      set clocks [dict get $entry clocks]
      set candidates {}
      for {set position 0} {$position < [llength $members] - 1} {incr position} {
        if {[lindex $clocks $position] eq $clock && [lindex $clocks [expr {$position + 1}]] eq $clock
            && ![dict exists [dict get $entry after] $position]} {
          lappend candidates [lindex $members $position]
        }
      }
      if {[llength $candidates] > 0} {
        lassign [lindex [nearest $inst $candidates] 0] distance previous
        lappend options [list $distance $inst $index $previous $clock]
      }
    }
  }

  # registers with fewer chains to go to choose first
  set choices [dict create]
  foreach option $options {
    dict incr choices [lindex $option 1]
  }
  set options [lmap option $options { linsert $option end [dict get $choices [lindex $option 1]] }]
  set options [lsort -integer -index 5 [lsort -integer -index 0 $options]]

  # A chain that would end short takes its nearest registers first, then
  # every register goes to its nearest chain with room.
  set taken [dict create]
  set counts [lmap length $lengths { expr {0} }]
  set short_first [lmap option $options {
    expr {[lindex $lengths [lindex $option 2]] < $shortest ? $option : [continue]}
  }]
  set pass 0
  foreach option [concat $short_first $options] {
    incr pass
    lassign $option distance inst index previous clock count
    if {[dict exists $taken $inst]} continue
    set length [expr {[lindex $lengths $index] + [lindex $counts $index]}]
    if {$length >= $longest || ($pass <= [llength $short_first] && $length >= $shortest)} continue
    set short 0
    for {set other 0} {$other < [llength $chains]} {incr other} {
      if {$other != $index && [lindex $lengths $other] + [lindex $counts $other] < $shortest} {
        incr short [expr {$shortest - [lindex $lengths $other] - [lindex $counts $other]}]
      }
    }
    set left [expr {[llength $registers] - [dict size $taken] - 1}]
    if {$short > $left} continue
    dict set taken $inst [list $index $previous $clock]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }

  foreach inst $registers {
    if {![dict exists $taken $inst]} {
      error "eco1: no place in a scan chain for [$inst getName]"
    }
    lassign [dict get $taken $inst] index previous clock
    set entry [lindex $chains $index]
    set members [dict get $entry members]
    set position [lsearch -exact $members $previous]
    set next [lindex $members [expr {$position + 1}]]
    set net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $net
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    dict set entry members [linsert $members [expr {$position + 1}] $inst]
    dict set entry clocks [linsert [dict get $entry clocks] [expr {$position + 1}] $clock]
    set after {}
    dict for {key latch} [dict get $entry after] {
      dict set after [expr {$key > $position ? $key + 1 : $key}] $latch
    }
    dict set entry after $after
    lset chains $index $entry
    lassign [nearest $inst [list $previous]] pair
    puts "eco1: [$inst getName] into chain [dict get $entry chain] after [$previous getName],\
      [format %.1f [ord::dbu_to_microns [lindex $pair 0]]] um away"
  }

  # the stitch report of the changed chains, in the flow's form, and the
  # chains traced again against it, which stops the session on any fault
  set report $::env(REPORTS_DIR)/scan_chains.txt
  set out [open $report w]
  foreach entry $chains {
    set members [dict get $entry members]
    puts $out "chain [dict get $entry chain]: [llength $members] registers, [dict size [dict get $entry after]] lockup\
      latches, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    foreach inst $members {
      puts $out "  [$inst getName]"
    }
  }
  close $out
  set ::env(CHAIN_LISTING) $::env(RESULTS_DIR)/5_5_eco1_chains_after.txt
  set ::env(CHAIN_REPORT) $report
  uplevel #0 source scripts/chain_order.tcl
}

# Runs of abutting fillers in each row, as {start end} in database units,
# with the fillers of each run.
proc filler_rows {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs [dict create]
  dict for {y fillers} $rows {
    set list {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x right inst
      if {[llength $list] && [lindex $list end 1] == $x} {
        lset list end 1 $right
        lset list end 2 [concat [lindex $list end 2] [list $inst]]
      } else {
        lappend list [list $x $right [list $inst]]
      }
    }
    dict set runs $y $list
  }
  return $runs
}

proc place_in_fillers {block cells} {
  set db [ord::get_db]
  set runs [filler_rows $block]
  set ys [lsort -integer [dict keys $runs]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set fill [$db findMaster sg13g2_fill_1]
  set taken 0
  set filled 0
  foreach inst $cells {
    lassign [$inst getLocation] tx ty
    set width [[$inst getMaster] getWidth]
    set best ""
    set below [lsearch -integer -sorted -bisect $ys $ty]
    set above [expr {$below + 1}]
    while {$below >= 0 || $above < [llength $ys]} {
      set up [expr {$above < [llength $ys] ? abs([lindex $ys $above] - $ty) : inf}]
      set down [expr {$below >= 0 ? abs([lindex $ys $below] - $ty) : inf}]
      if {$down <= $up} {
        set y [lindex $ys $below]
        incr below -1
      } else {
        set y [lindex $ys $above]
        incr above
      }
      if {$best ne "" && abs($y - $ty) >= [lindex $best 0]} break
      set index 0
      foreach run [dict get $runs $y] {
        lassign $run x right
        if {$right - $x >= $width} {
          set px [expr {min(max($tx, $x), $right - $width)}]
          set px [expr {$x + (($px - $x) / $site) * $site}]
          set cost [expr {abs($px - $tx) + abs($y - $ty)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $y $index $px]
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "eco1: no run of fillers holds [$inst getName]"
    }
    lassign $best cost y index px
    set run [lindex [dict get $runs $y] $index]
    set orient [[lindex $run 2 0] getOrient]
    set right [expr {$px + $width}]

    # fillers under the cell go, and the part of a filler that it cuts is
    # filled again with one-site fillers
    set kept {}
    foreach filler [lindex $run 2] {
      set box [$filler getBBox]
      if {[$box xMax] <= $px || [$box xMin] >= $right} {
        lappend kept $filler
        continue
      }
      set edges [list [$box xMin] [$box xMax]]
      odb::dbInst_destroy $filler
      incr taken
      foreach {from to} [list [lindex $edges 0] $px $right [lindex $edges 1]] {
        for {set position $from} {$position + $site <= $to} {incr position $site} {
          set piece [odb::dbInst_create $block $fill eco1_fill_[incr ::eco_fills]]
          $piece setOrient $orient
          $piece setLocation $position $y
          $piece setPlacementStatus PLACED
          lappend kept $piece
          incr filled
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $px $y
    $inst setPlacementStatus PLACED

    # the run splits in two at the cell
    set pieces {}
    if {$px > [lindex $run 0]} {
      lappend pieces [list [lindex $run 0] $px [lmap filler $kept {
        expr {[[$filler getBBox] xMax] <= $px ? $filler : [continue]} }]]
    }
    if {$right < [lindex $run 1]} {
      lappend pieces [list $right [lindex $run 1] [lmap filler $kept {
        expr {[[$filler getBBox] xMin] >= $right ? $filler : [continue]} }]]
    }
    dict set runs $y [lreplace [dict get $runs $y] $index $index {*}$pieces]
    puts "eco1: [$inst getName] placed at [format %.2f [ord::dbu_to_microns $px]]\
      [format %.2f [ord::dbu_to_microns $y]] um, [format %.1f [ord::dbu_to_microns $cost]] um from its aim"
  }
  puts "eco1: $taken fillers taken out for [llength $cells] new cells, $filled one-site fillers put in the rest"
}

# The sites of removed cells are filled with one-site fillers.
proc fill_freed {block boxes} {
  set fill [[ord::get_db] findMaster sg13g2_fill_1]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set filled 0
  foreach box $boxes {
    lassign $box x y right orient
    for {set position $x} {$position + $site <= $right} {incr position $site} {
      set piece [odb::dbInst_create $block $fill eco1_fill_[incr ::eco_fills]]
      $piece setOrient $orient
      $piece setLocation $position $y
      $piece setPlacementStatus PLACED
      incr filled
    }
  }
  puts "eco1: $filled one-site fillers in the sites of removed cells"
}

proc worst {log pattern} {
  set value ""
  set channel [open $log]
  while {[gets $channel line] >= 0} {
    if {[regexp $pattern $line -> number]} {
      set value $number
    }
  }
  close $channel
  return $value
}

switch $eco_step {
  all {
    set timing flow/eco_timing.tcl
    set modes flow/eco_timing_modes.tcl
    set ::env(ECO_TIMING_SDC) 6_start.sdc
    # ECO1_RESUME = 1 starts from the routed edit of an earlier run
    if {![info exists ::env(ECO1_RESUME)]} {
      set ::env(ECO1_INPUT) 6_start
      eco_session edit edit slow $eco_script
      set ::env(ECO1_INPUT) 5_5_eco1_edit
      eco_session route_edit route slow $eco_script
    }

    # Each round times the routed result at both corners in every mode, and
    # repairs setup at the slow corner and hold at the fast one where they
    # miss. The loop ends after a round whose repair changes nothing.
    set rounds [expr {[info exists ::env(ECO1_ROUNDS)] ? $::env(ECO1_ROUNDS) : 3}]
    for {set round 1} {$round <= $rounds + 1} {incr round} {
      set ::env(ECO_TIMING_ODB) 6_1_fill.odb
      set misses 0
      foreach corner {slow fast} {
        set log [eco_session timing_round${round}_$corner timing $corner $timing]
        foreach {label pattern} {
          setup {setup and recovery endpoints over: (\d+)}
          hold {hold and removal endpoints over: (\d+)}
          electrical {pins over max \S+ core: (\d+)}
        } {
          set count [worst $log $pattern]
          if {$count ne "" && $count > 0 && ($label ne "hold" || $corner eq "fast")
              && ($label ne "setup" || $corner eq "slow")} {
            incr misses $count
          }
        }
        foreach mode {mbist shift capture} {
          set ::env(ECO_TIMING_MODE) $mode
          set log [eco_session timing_round${round}_${mode}_$corner timing $corner $modes]
          set slack [worst $log [expr {$corner eq "slow" ? {^worst slack max ([-0-9.]+)} : {^worst slack min ([-0-9.]+)}}]]
          if {$slack eq "" } {
            error "eco1: no worst slack in [file tail $log]"
          }
          if {$slack < 0} {
            incr misses
          }
        }
      }
      puts "eco1: round $round input has $misses endpoints or pins over a limit"
      if {$misses == 0 || $round > $rounds} break

      set ::env(ECO1_INPUT) 6_1_fill
      set setup_log [eco_session setup_round$round repair slow $eco_script]
      set ::env(ECO_TIMING_ODB) 5_5_eco1_repair.odb
      eco_session timing_round${round}_setup_fast timing fast $timing
      set ::env(ECO1_INPUT) 5_5_eco1_repair
      set hold_log [eco_session hold_round$round repair fast $eco_script]
      set changed 0
      foreach log [list $setup_log $hold_log] {
        set count [worst $log {^eco1: repair changed (\d+) cells}]
        if {$count eq ""} {
          error "eco1: no count of changed cells in [file tail $log]"
        }
        incr changed $count
      }
      if {$changed == 0} {
        puts "eco1: round $round changed nothing, so the loop ends"
        break
      }
      eco_session route_round$round route slow $eco_script
    }
  }

  edit {
    load_design $::env(ECO1_INPUT).odb 6_start.sdc
    set db [ord::get_db]
    set block [ord::get_db_block]
    set before [snapshot $block]
    source $::env(ECO1_CHANGES)
    set added {}
    set eco_nets 0
    set eco_ties 0
    set eco_buffers 0
    set eco_fills 0
    set freed_boxes {}

    # the scan chains as they stand, for the new registers' places
    set ::env(CHAIN_DB) $::env(RESULTS_DIR)/$::env(ECO1_INPUT).odb
    set ::env(CHAIN_LISTING) $::env(RESULTS_DIR)/5_5_eco1_chains_before.txt
    source scripts/chain_order.tcl
    set chains_before $traced

    # new registers as scan flops, and the copied gates with their output nets
    foreach entry $new_registers {
      lassign $entry name master
      set scan_master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
      lappend added [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    }
    foreach entry $new_gates {
      lassign $entry name master pins
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend added $inst
      foreach {pin source} $pins {
        if {[lindex $source 0] eq "net"} {
          set net [$block findNet [lindex $source 1]]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $source 1]]
          }
          [$inst findITerm $pin] connect $net
        }
      }
    }

    # every other pin of a copied gate, and the pins that the patch moves
    set pending {}
    foreach entry $new_gates {
      lassign $entry name master pins
      foreach {pin source} $pins {
        if {[lindex $source 0] ne "net" || [[[$block findInst $name] findITerm $pin] getNet] eq "NULL"} {
          lappend pending [list $name $pin $source]
        }
      }
    }
    set pending [concat $pending $connections]
    set anchored {}
    foreach entry $pending {
      lassign $entry name pin source
      if {[lindex $source 0] eq "anchor"} {
        lappend anchored $entry
      } else {
        connect_pin $block $name $pin [source_net $block $source $name]
      }
    }

    # New cells go to the middle of the pins that they share nets with,
    # which places chains of new cells after a few passes.
    for {set pass 0} {$pass < 4} {incr pass} {
      foreach inst $added {
        set points {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
          foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
              lappend points [$peer getLocation]
            }
          }
        }
        if {[llength $points] > 0} {
          set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
          set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
      }
    }

    # A clock pin takes the nearest leaf with room. Reset pins that move to
    # a reset of another domain go in groups of up to eight, near each other,
    # behind a new buffer on the nearest net of that reset with room.
    set groups [dict create]
    foreach entry $anchored {
      lassign $entry name pin source
      if {$pin eq "CLK"} {
        connect_pin $block $name $pin [anchor_net $block $name $pin [lindex $source 2]]
      } else {
        dict lappend groups [list $pin [lindex $source 2]] $name
      }
    }
    set buffer_master [$db findMaster sg13g2_buf_4]
    dict for {key names} $groups {
      lassign $key pin anchors
      set left [lmap name $names { $block findInst $name }]
      while {[llength $left] > 0} {
        set seed [lindex [lsort -integer -index 0 [lmap inst $left { list [lindex [$inst getLocation] 0] $inst }]] 0 1]
        set members [lmap pair [lrange [nearest $seed $left] 0 7] { [lindex $pair 1] getName }]
        set left [lmap inst $left { expr {[$inst getName] in $members ? [continue] : $inst} }]
        set buffer [odb::dbInst_create $block $buffer_master eco1_reset_buffer_[incr ::eco_buffers]]
        lappend added $buffer
        set x [expr {round([tcl::mathop::+ {*}[lmap name $members { lindex [[$block findInst $name] getLocation] 0 }]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap name $members { lindex [[$block findInst $name] getLocation] 1 }]] / double([llength $members]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block eco1_reset_[incr ::eco_nets]]
        [$buffer findITerm X] connect $net
        foreach name $members {
          connect_pin $block $name $pin $net
        }
        [$buffer findITerm A] connect [anchor_net $block [$buffer getName] $pin $anchors 1]
      }
    }
    foreach inst $added {
      if {[$inst findITerm SCE] ne "NULL"} {
        set near [nearest_scan_register $block $inst]
        [$inst findITerm SCE] connect [[$near findITerm SCE] getNet]
      }
    }

    # dead gates, swept until none is left, and their output nets
    set swept 0
    while {[llength [set dead [dead_cells $block]]] > 0} {
      foreach inst $dead {
        set outputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
          }
        }
        puts "eco1: dead [[$inst getMaster] getName] [$inst getName] at\
          [lmap value [$inst getLocation] { format %.2f [ord::dbu_to_microns $value] }]"
        set box [$inst getBBox]
        lappend freed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr swept
        foreach net $outputs {
          if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
      }
    }
    puts "eco1: $swept dead cells removed"
    fill_freed $block $freed_boxes

    # Each new cell goes into the nearest run of fillers in a row that is
    # wide enough, and fills the rest of a filler it cuts. Every other cell
    # stays where it was.
    place_in_fillers $block $added
    check_placement -verbose

    # new registers into the scan chains
    set scan_added [lmap inst $added { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]
    stitch_scan $block $scan_added $chains_before

    # A net that only lost pins of removed cells keeps its wires: rerouted,
    # the clk trunk put a tree buffer's input over its antenna ratio. The
    # stub left at a removed pin is part of the same net.
    set result [changes $block $before]
    report_changes "edit" $result
    set removed [dict create]
    foreach name [dict get $result removed] {
      dict set removed $name 1
    }
    set reroute {}
    foreach net [dict get $result nets] {
      set name [$net getName]
      set now [net_pins $net]
      set kept 0
      if {[dict exists [lindex $before 1] $name] && [$net getWire] ne "NULL"} {
        set kept 1
        foreach pin [dict get [lindex $before 1] $name] {
          if {$pin ni $now && ![dict exists $removed [lindex [split $pin /] 0]]} {
            set kept 0
          }
        }
        foreach pin $now {
          if {$pin ni [dict get [lindex $before 1] $name]} {
            set kept 0
          }
        }
      }
      if {$kept} {
        puts "eco1: $name keeps its wires, having lost only pins of removed cells"
      } else {
        lappend reroute $net
      }
    }
    route_globally $reroute
    write_db $::env(RESULTS_DIR)/5_5_eco1_edit.odb
  }

  repair {
    load_design $::env(ECO1_INPUT).odb 6_start.sdc
    set block [ord::get_db_block]
    set_dont_use $::env(DONT_USE_CELLS)
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
    sta::set_recovery_removal_checks_enabled 1
    set corner $::env(CORNERS)
    if {$corner eq "slow"} {
      source flow/rc.tcl
    }
    # The repair reads the extraction and runs inside an incremental global
    # route. Without the global route the resizer's moves asked the global
    # router, which had not run in the session, for the routes of the
    # database's guides, and in run r24 stopped with segmentation faults in
    # GlobalRouter::addDirtyNet and GlobalRouter::getPinGridPositions. With
    # placement estimates alone it judged paths wrongly (-0.545 ns after).
    remove_fillers
    estimate_parasitics -placement
    read_spef -corner $corner $::env(OBJECTS_DIR)/[file tail $::env(ECO1_INPUT)]_$corner.spef
    source $::env(FASTROUTE_TCL)
    source flow/pad_ring_keepout.tcl
    global_route -start_incremental
    set before [snapshot $block]
    if {$corner eq "slow"} {
      # resized cells leave the resizer's parasitics inconsistent (EST-0104),
      # so they are estimated and read again
      upsize_limit_violators $block eco1
      estimate_parasitics -placement
      read_spef -corner $corner $::env(OBJECTS_DIR)/[file tail $::env(ECO1_INPUT)]_$corner.spef
      repair_design -slew_margin 10 -cap_margin 10 -verbose
      if {[info exists ::env(ECO1_DEBUG)]} {
        set_debug_level RSZ repair_setup $::env(ECO1_DEBUG)
      }
      # Pin swaps stay off: in run r24 the swap of _63570_ (sg13g2_nand3_1, on
      # the worst path to fill_full) stopped the session with a segmentation
      # fault in the global router's dirty-net callback of dbITerm::disconnect.
      repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap -verbose
    } else {
      repair_timing -hold -hold_margin 0.05 -verbose
    }

    # only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists [lindex $before 0] $name]
          && [lindex [dict get [lindex $before 0] $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # A resized, added or moved cell changes its pins' shapes, so every net
    # on it is routed again, as are the nets whose pins changed.
    set result [changes $block $before]
    report_changes "repair at the $corner corner" $result
    puts "eco1: repair changed [expr {[llength [dict get $result added]] + [llength [dict get $result resized]]\
      + [llength [dict get $result moved]] + [llength [dict get $result removed]]}] cells"
    set nets [dict create]
    foreach net [dict get $result nets] {
      dict set nets $net 1
    }
    foreach name [concat [dict get $result added] [dict get $result resized] [dict get $result moved]] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $net 1
        }
      }
    }
    foreach net [dict keys $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_iterations 30
    write_db $::env(RESULTS_DIR)/5_5_eco1_repair.odb
  }

  route {
    load_design $::env(ECO1_INPUT).odb 6_start.sdc
    set block [ord::get_db_block]
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco1_drc.rpt -verbose 1]
    source flow/detail_route_setup.tcl

    # Should the router stop (a pin whose access a new cell changed, or a
    # net left open), every signal net loses its wires and is routed again
    # on its guides, which costs about half an hour.
    if {[catch {detailed_route {*}$route_args} message]} {
      puts "eco1: detailed_route stopped with $message, so every signal net is routed again"
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route {*}$route_args
    }
    if {[check_antennas]} {
      set ::all_args $route_args
      source flow/detail_route_antenna.tcl
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco1_antennas.log
    if {![design_is_routed]} {
      error "eco1: unrouted nets remain"
    }

    # A repair round takes every filler out, and only then are they placed
    # anew; the edit step puts back its own.
    if {[llength [lmap inst [$block getInsts] { expr {[string match *FILLER_* [$inst getName]] ? 1 : [continue]} }]] == 0} {
      filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
    }
    global_connect
    check_placement -verbose
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  }

  default {
    error "eco1: unknown step $eco_step"
  }
}
