# Worst setup and hold paths of a flow stage at the slow corner (setup) and
# the fast corner (hold), one line each with the features that sort them by
# cause: logic depth, the largest fanout and the longest net on the path, the
# distance from start to end, and the clock arrival at both registers.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PATHS_STAGE)
load_design $stage.odb $stage.sdc
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 50}]
set block [ord::get_db_block]

# The tree's stages time with the constraints read again and propagated
# clocks, as the flow's repair after the tree does.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
}
source flow/rc.tcl
if {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# the database's name of a pin (instance/pin), or the port's name
proc db_name {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    return [get_full_name $pin]
  }
  return "[[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]"
}

proc inst_of {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  return [expr {$db_pin eq "NULL" ? "" : [[$db_pin getInst] getName]}]
}

# location of a pin (instance/pin) or of a port, by name
proc location {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set db_pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  lassign [$db_pin getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc net_span {net} {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL"} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Clock arrival at a register's clock pin: the first point of a path that
# the register launches. A port, or a register without such a path, reads 0.
proc clock_arrival {name corner side} {
  set slash [string last / $name]
  if {$slash < 0} {
    return 0.0
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  foreach clock_pin [get_pins -quiet -of_objects [get_cells [string map {[ \[ ] \] * \* ? \?} $inst]] \
      -filter "is_clock"] {
    set paths [find_timing_paths -from $clock_pin -path_delay $side -corner $corner]
    if {[llength $paths]} {
      return [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival]
    }
  }
  return 0.0
}

# Every path is read before the clock arrivals are looked up, since each
# find_timing_paths frees the paths of the one before.
proc report_paths {side corner count} {
  puts "PATHS $side $corner: slack | cells | fanout | longest net um | distance um | launch | capture | start -> end"
  set rows {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    set cells 0
    set fanout 0
    set longest 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[inst_of $pin] ne "" && [get_property $pin direction] eq "output"} {
        incr cells
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          set fanout [expr {max($fanout, $loads)}]
          set longest [expr {max($longest, [net_span $net])}]
        }
      }
    }
    lappend rows [list [get_property $path slack] $cells $fanout $longest \
      [db_name [get_property $path startpoint]] [db_name [get_property $path endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack cells fanout longest start end
    lassign [location $start] x0 y0
    lassign [location $end] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set launch [clock_arrival $start $corner $side]
    set capture [clock_arrival $end $corner $side]
    puts [format "%8.3f | %3d | %4d | %6.0f | %6.0f | %6.3f | %6.3f | %s -> %s" \
      $slack $cells $fanout $longest $distance $launch $capture $start $end]
  }
}

report_paths max slow $count
report_paths min fast [expr {$count / 2}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 40 -corner slow
