# ECO on the routed database
# Runs in the eco variant, reads the routed database of the base variant and
# writes 6_1_fill.odb, from which the final stage writes the views.
#
# With both corners in one session, the generated and forwarded NAND clocks
# take mixed latencies, and nclk registers read setup misses of up to 0.7 ns
# that sign-off does not see. Each step therefore runs in an openroad session
# of its own (ECO_STEP) with one corner loaded: setup is repaired at the slow
# corner and hold at the fast one, each on the parasitics that
# flow/eco_timing.tcl has just extracted, and the routed result is timed
# again the same way.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/clock_procs.tcl
source flow/repair_procs.tcl
set eco_script [file normalize [info script]]
set eco_step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]

proc eco_session {name step corner script} {
  set ::env(ECO_STEP) $step
  set ::env(CORNERS) $corner
  set log $::env(LOG_DIR)/5_4_eco_$name.log
  set start [clock seconds]
  puts "eco: $name at the $corner corner, log [file tail $log]"
  exec {*}$::env(OPENROAD_CMD) -no_splash $script |& tee $log >@ stdout
  puts "eco: $name done in [expr {[clock seconds] - $start}] s"
}

proc cell_record {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
  lsort [concat $pins [lmap port [$net getBTerms] { $port getName }]]
}

proc routed_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

proc changed_cells {block cells} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_record $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Cells that were not resized or added are locked while the placement is
# legalized, so that only new and resized cells move and the wires of the
# rest stay valid.
proc legalize_changed_cells {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires go from every net whose pins changed or belong to a changed cell,
# and from the signal nets of the cells that abut a changed one, since the
# detailed router can stop with DRT-1231 at pins whose access the new cells
# have changed. Only the first two kinds need new guides.
proc clear_changed_wires {block cells pins} {
  set changed [changed_cells $block $cells]
  set margin [ord::microns_to_dbu 1.0]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      dict lappend rows [lindex [$inst getLocation] 1] $inst
    }
  }
  set touched [dict create]
  foreach inst $changed {
    dict set touched $inst {POWER GROUND}
  }
  foreach inst $changed {
    set box [$inst getBBox]
    set row [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}]
    foreach other $row {
      set other_box [$other getBBox]
      if {![dict exists $touched $other] && [$other_box xMax] >= [$box xMin] - $margin
          && [$other_box xMin] <= [$box xMax] + $margin} {
        dict set touched $other {POWER GROUND CLOCK}
      }
    }
  }
  set nets [dict create]
  set rebuilt [dict create]
  dict for {inst kept} $touched {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni $kept} {
        dict set nets $net 1
        if {$kept eq {POWER GROUND}} {
          dict set rebuilt $net 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set nets $net 1
      dict set rebuilt $net 1
    }
  }
  set cleared 0
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set added 0
  set resized 0
  foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "eco: [llength $changed] cells changed ($resized resized, $added added,\
    [expr {[llength $changed] - $resized - $added}] moved), [dict size $touched] with neighbours,\
    [dict size $nets] nets to route again, $cleared of them with wires"
  return [dict keys $rebuilt]
}

# Cells resized in the database leave the resizer's parasitics inconsistent
# (EST-0104), so they are estimated and read again before the next repair.
proc reload_parasitics {design corner} {
  estimate_parasitics -placement
  read_spef -corner $corner $::env(OBJECTS_DIR)/[file tail $design]_$corner.spef
}

proc report_eco_timing {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 20
}

switch $eco_step {
  all {
    # Each round starts from the last one's routed result. On run r6 the
    # first round left 108 setup misses (-0.88 ns), because the repair judges
    # the nets it changes by placement estimates, and the second closed them;
    # on run r7 the second left -0.126 ns at the fill line, so there are three.
    set timing [file join [file dirname $eco_script] eco_timing.tcl]
    set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
    set ::env(ECO_INPUT) ../base/5_route

    # the ECO's input as sign-off reads it, in every mode at both corners
    set ::env(ECO_TIMING_ODB) $::env(ECO_INPUT).odb
    eco_session timing_input_slow timing slow $timing
    eco_session timing_input_fast timing fast $timing
    foreach mode {mbist shift capture} {
      foreach corner {slow fast} {
        set ::env(ECO_TIMING_MODE) $mode
        eco_session timing_input_${mode}_$corner timing $corner [file join [file dirname $eco_script] eco_timing_modes.tcl]
      }
    }

    # The clk leaves are balanced first on the extracted routed tree, and the
    # moved leaves are routed again before the repair rounds time the result.
    # Balanced inside the setup session, the moves left the resizer's
    # parasitics inconsistent (EST-0104). A second pass, on a fresh
    # extraction, takes what the first one's estimates missed (in run r7a
    # one pass took the rising-edge spread from 1.15 to 0.87 ns).
    set passes [expr {[info exists ::env(ECO_CLOCK_PASSES)] ? $::env(ECO_CLOCK_PASSES) : 2}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
      # the first pass works on the input's extraction, made above
      set ::env(ECO_TIMING_ODB) $::env(ECO_INPUT).odb
      if {$pass > 1} {
        eco_session timing_clock${pass}_input_slow timing slow $timing
      }
      eco_session clock$pass clock slow $eco_script
      set ::env(ECO_ROUTE_INPUT) 5_4_eco_clock
      eco_session route_clock$pass route slow $eco_script
      unset ::env(ECO_ROUTE_INPUT)
      file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/5_4_eco_clock${pass}_routed.odb
      set ::env(ECO_INPUT) 5_4_eco_clock${pass}_routed
    }

    for {set round 1} {$round <= $rounds} {incr round} {
      set ::env(ECO_TIMING_ODB) $::env(ECO_INPUT).odb
      eco_session timing_round${round}_input_slow timing slow $timing
      eco_session setup_round$round setup slow $eco_script
      set ::env(ECO_TIMING_ODB) 5_4_eco_setup.odb
      eco_session timing_round${round}_setup_fast timing fast $timing
      eco_session hold_round$round hold fast $eco_script
      eco_session route_round$round route slow $eco_script
      set ::env(ECO_TIMING_ODB) 6_1_fill.odb
      eco_session timing_round${round}_slow timing slow $timing
      eco_session timing_round${round}_fast timing fast $timing
      if {$round < $rounds} {
        file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/5_4_eco_round$round.odb
        set ::env(ECO_INPUT) 5_4_eco_round$round
      }
    }

    # The last round's hold buffers were never timed at the slow corner
    # before routing, and one drove 351 fF of 300 at sign-off (run r7), so
    # the electrical repair runs once more on the final round's extraction.
    file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/5_4_eco_final_round.odb
    file copy -force $::env(OBJECTS_DIR)/6_1_fill_slow.spef $::env(OBJECTS_DIR)/5_4_eco_final_round_slow.spef
    set ::env(ECO_INPUT) 5_4_eco_final_round
    eco_session electrical electrical slow $eco_script
    set ::env(ECO_ROUTE_INPUT) 5_4_eco_electrical
    eco_session route_electrical route slow $eco_script
    unset ::env(ECO_ROUTE_INPUT)
    set ::env(ECO_TIMING_ODB) 6_1_fill.odb
    eco_session timing_electrical_slow timing slow $timing
    eco_session timing_electrical_fast timing fast $timing
  }

  clock -
  setup -
  electrical -
  hold {
    set design [expr {$eco_step in {clock setup electrical} ? $::env(ECO_INPUT) : "5_4_eco_setup"}]
    load_design $design.odb ../base/5_route.sdc
    set block [ord::get_db_block]
    set_dont_use $::env(DONT_USE_CELLS)
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
    sta::set_recovery_removal_checks_enabled 1

    # Fill cells go first: removed once parasitics are loaded, those whose
    # supply pins are connected stop the repair with EST-0104.
    if {$eco_step in {clock setup electrical}} {
      remove_fillers
    }

    # Nets that the repair changes are estimated from the placement, all
    # others keep their extracted parasitics. The extraction ran in a session
    # of its own, since extract_parasitics rewrites the routed wires, which
    # the detailed router then rejects (DRT-1010, non-orthogonal wire).
    # At the slow corner the changed nets are estimated with the flow's
    # correlated wire values (flow/rc.tcl); with the platform's, which read
    # about 20% low, the repair's 10% margin left r7c's last slew and
    # capacitance pins standing. The fast corner's hold repair keeps the
    # platform's values, which sit nearer its extraction scale of 0.88.
    set corner $::env(CORNERS)
    if {$corner eq "slow"} {
      source flow/rc.tcl
    }
    reload_parasitics $design $corner
    report_eco_timing "before $eco_step repair, extracted"

    set cells [dict create]
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] [cell_record $inst]
    }
    set pins [routed_net_pins $block]

    # The nets that repair_design rebuilds are judged by placement estimates,
    # so it keeps a margin below the limits.
    if {$eco_step eq "clock"} {
      source flow/eco_clock.tcl
    } elseif {$eco_step eq "setup"} {
      # Drivers are sized on the extraction before repair_design replaces
      # it with estimates: in run r7c the repair found 5 slew and 11
      # capacitance pins, buffered one net, and then judged the rest met,
      # and sign-off found the same 5 slew and 2 capacitance pins.
      upsize_limit_violators $block eco
      reload_parasitics $design $corner
      repair_design -slew_margin 10 -cap_margin 10 -verbose
      repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
    } elseif {$eco_step eq "electrical"} {
      upsize_limit_violators $block eco
      reload_parasitics $design $corner
      repair_design -slew_margin 10 -cap_margin 10 -verbose
    } else {
      repair_timing -hold -hold_margin 0.05 -verbose
    }
    report_eco_timing "after $eco_step repair, extracted and estimated"

    legalize_changed_cells $block $cells
    set rebuilt [clear_changed_wires $block $cells $pins]

    # Only the nets that the repair rebuilt are routed globally, and the rest
    # keep their guides. global_route -start_incremental did not serve: it
    # ignores nets created before it starts, and started ahead of the repair
    # it stopped it with GRT-0703 (no segment connects to the pin position).
    source $::env(FASTROUTE_TCL)
    source flow/pad_ring_keepout.tcl
    foreach net $rebuilt {
      grt::add_net_to_route $net
    }
    global_route -congestion_iterations 30 -verbose
    write_db $::env(RESULTS_DIR)/5_4_eco_$eco_step.odb
  }

  route {
    set design [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "5_4_eco_hold"}]
    load_design $design.odb ../base/5_route.sdc
    set block [ord::get_db_block]
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
    source flow/detail_route_setup.tcl

    # Should the router still stop (DRT-1231, a pin without access point, on
    # a net that was not touched), every signal net loses its wires and is
    # routed again on its guides, which costs about half an hour.
    if {[catch {detailed_route {*}$route_args} message]} {
      puts "eco: detailed_route stopped with $message, so every signal net is routed again"
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route {*}$route_args
    }

    # A signal pin over its antenna ratio after the reroute gets a buffer
    # beside it, as after the route stage; a clock pin is reported and left
    # (flow/detail_route_antenna.tcl). repair_antennas stopped this session with a
    # segmentation fault (in dbInst::getBBox) in run r19, on the one pin of
    # round 1.
    if {[check_antennas]} {
      set ::all_args $route_args
      source flow/detail_route_antenna.tcl
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
    if {![design_is_routed]} {
      error "eco: unrouted nets remain"
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

    # The base variant's final stage reports and streams the mended database.
    foreach name {6_1_fill.odb 6_1_fill.sdc} {
      file copy -force $::env(RESULTS_DIR)/$name $::env(RESULTS_DIR)/../base/$name
    }
  }

  default {
    error "eco: unknown step $eco_step"
  }
}
