set insertion_limit 3.5
set skew_limit 0.7

# Registers clocked apart on purpose for pin timing, as listed under
# [[timing.offset]] in the sign-off configuration. Their late arrival must
# lie within the bound of the median of the rest of the domain, and the skew
# is given both without them and over every sink; the limit binds both.
set apart_bound 1.0
set apart {
  u_core.u_clkrst.rise_phase* "nclk phase register, clocked four tree levels early for the read strobe"
  u_core.u_clkrst.fall_phase* "nclk phase register, clocked four tree levels early for the read strobe"
  u_core.u_nand.read_byte* "NAND read capture on the falling clk edge, placed in the dies' data window"
}
set hold_share_limit 0.08

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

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

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# latency of every clock at a pin, {clock pin_edge side source_edge} to seconds
# An arrival tag that does not read as expected stops the run.
proc clock_latencies {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string first "(clock " $tag] < 0} continue
        if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock mark kind]} {
          $paths finish
          error "unparsed arrival tag at [get_full_name $pin]: $tag"
        }
        if {$kind ne "prop"} {
          $paths finish
          error "$clock is ideal at [get_full_name $pin]"
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        set key [list $clock $edge $side $source]
        if {[dict exists $found $key]} {
          set latency [tcl::mathfunc::$side $latency [dict get $found $key]]
        }
        dict set found $key $latency
      }
      $paths finish
    }
  }
  return $found
}

# The pin edge that clocks a register, latch or macro pin is taken from its
# clock-to-output arcs, else from its setup and hold checks.
proc active_edge {pin} {
  set launch ""
  set check ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    set from [[lindex [$edge timing_arcs] 0] from_edge_name]
    if {$role in {"Reg Clk to Q" "Latch En to Q"} && $launch eq ""} {
      set launch $from
    } elseif {$role in {setup hold} && $check eq ""} {
      set check $from
    }
  }
  $edges finish
  return [expr {$launch ne "" ? $launch : $check}]
}

proc port_pin_or_pin {object} {
  if {[sta::object_type $object] eq "Port"} {
    return [sta::get_port_pin $object]
  }
  return $object
}

proc connected {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin} {
      lappend pins $other
    }
  }
  $iterator finish
  return $pins
}

proc instance_pins {instance directions} {
  set pins {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin direction] in $directions} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

proc carries {pin clock} {
  foreach key [dict keys [clock_latencies $pin]] {
    if {[lindex $key 0] eq $clock} {
      return 1
    }
  }
  return 0
}

proc is_register {instance} {
  foreach pin [instance_pins $instance {input bidirect}] {
    if {[active_edge $pin] ne ""} {
      return 1
    }
  }
  return 0
}

# Every pin of a clock's tree: forward from its sources through each cell
# whose output carries the clock, and, for a generated clock, back from its
# source through the cells that make it, up to the register outputs.
proc tree_pins {clock} {
  set name [get_name $clock]
  set sources [lmap source [get_property $clock sources] {port_pin_or_pin $source}]
  set found [dict create]
  set todo $sources
  while {[llength $todo]} {
    set pin [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set label [get_full_name $pin]
    if {[dict exists $found $label]} continue
    dict set found $label $pin
    if {[$pin is_driver]} {
      foreach other [connected $pin] {
        if {[$other is_load]} {
          lappend todo $other
        }
      }
    } elseif {![$pin is_top_level_port]} {
      foreach output [instance_pins [$pin instance] {output bidirect}] {
        if {[carries $output $name]} {
          lappend todo $output
        }
      }
    }
  }
  if {![get_property $clock is_generated]} {
    return [dict values $found]
  }
  set todo $sources
  while {[llength $todo]} {
    set pin [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set instance [$pin instance]
      if {[is_register $instance]} continue
      foreach input [instance_pins $instance input] {
        set label [get_full_name $input]
        if {[dict exists $found $label] || [sta::is_clock $input]
            || [sta::pin_sim_logic_value $input] in {0 1}} continue
        dict set found $label $input
        lappend todo $input
      }
    } else {
      foreach other [connected $pin] {
        set label [get_full_name $other]
        if {![$other is_driver] || [dict exists $found $label]} continue
        dict set found $label $other
        lappend todo $other
      }
    }
  }
  return [dict values $found]
}

# inputs
set results build/flow/results/ihp-sg13g2/archerfish/base
set odb [env_or CHECK_ODB $results/6_final.odb]
set mode [env_or CHECK_MODE ""]
set corner [env_or CHECK_CORNER ""]
set sdc [env_or CHECK_SDC constraints/$mode.sdc]
set out [env_or CHECK_OUT build/clockcheck]
if {$mode eq "" || $corner eq ""} {
  error "set CHECK_MODE and CHECK_CORNER"
}
foreach file [list $odb $sdc] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
file mkdir $out

# corner
set suffixes [dict create \
  slow    {stdcell slow_1p08V_125C sram slow_1p08V_125C io slow_1p08V_3p0V_125C} \
  typical {stdcell typ_1p20V_25C sram typ_1p20V_25C io typ_1p2V_3p3V_25C} \
  fast    {stdcell fast_1p32V_m40C sram fast_1p32V_m55C io fast_1p32V_3p6V_m40C}]
if {![dict exists $suffixes $corner]} {
  error "corner $corner is none of [dict keys $suffixes]"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $odb
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
set libraries [list \
  $platform/lib/sg13g2_stdcell_[dict get $suffixes $corner stdcell].lib \
  $kit/sg13g2_io/lib/sg13g2_io_[dict get $suffixes $corner io].lib]
foreach macro [dict keys $macros] {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $suffixes $corner sram].lib
}
foreach library $libraries {
  if {![file exists $library]} {
    error "$library is missing"
  }
  read_liberty $library
}

# constraints
# The port budgets of /opt/signoff/sdc.tcl follow the tree only when told
# that one exists, and TritonCTS names every buffer it adds clkbuf_*.
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
if {$tree} {
  set ::clock_tree_built 1
}

# Every slew limit that the constraints put on a clock passes through
# set_slew_limit_clk, so it is recorded on the way.
set clock_path_limits {}
rename ::sta::set_slew_limit_clk ::sta::clock_report_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock edges path_type side slew} {
  if {$path_type eq "clk" && $side eq "max"} {
    dict lappend ::clock_path_limits [get_name $clock] [list $edges [sta::time_sta_ui $slew]]
  }
  ::sta::clock_report_slew_limit_clk $clock $edges $path_type $side $slew
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
source $platform/setRC.tcl
set spef [env_or CHECK_SPEF [file rootname $odb].spef]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  error "$spef is missing"
} elseif {$routed} {
  # One extraction serves every later session on the same database.
  set spef $out/[file rootname [file tail $odb]]_rcx.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set parasitics "extracted with the platform's rcx_patterns.rules into $spef"
} elseif {$guided} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

puts ""
puts "clock report: mode $mode, corner $corner, [file tail $odb]"
puts "parasitics: $parasitics"
puts "clock tree: [expr {$tree ? "built" : "not built (no clkbuf_* cells)"}]"

# sinks
# The register clock pins that the timer knows, and every macro pin that
# clocks a check (the BIST clock pins have checks but no clock-to-output arc).
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [dict keys $macros] {
  foreach inst [get_cells -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[active_edge $pin] ne ""} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# latency of each sink's active edge, late (max) arrivals
set arrivals [dict create]
set unclocked 0
dict for {label pin} $sinks {
  set edge [active_edge $pin]
  set macro [dict exists $macros [get_name [[$pin instance] cell]]]
  set clocked 0
  dict for {key latency} [clock_latencies $pin] {
    lassign $key clock pin_edge side source
    if {$pin_edge ne $edge || $side ne "max"} continue
    dict lappend arrivals $clock [list $latency $label $macro $source]
    set clocked 1
  }
  if {!$clocked} {
    incr unclocked
  }
}

# every sink's arrival, for the run record
set listing [open $out/sinks_${mode}_$corner.tsv w]
dict for {name items} $arrivals {
  foreach item [lsort -real -index 0 $items] {
    lassign $item latency label macro source
    puts $listing [format "%s\t%.4f\t%s\t%s" $name [sta::time_sta_ui $latency] $source $label]
  }
}
close $listing

# table
# The verdict takes every sink of a clock. The spreads among the sinks of
# the rising and of the falling source edge alone show how much of it is
# the difference between the two edges at the pad and the root buffer.
set spread_notes {}
set apart_notes {}
set every_notes {}
set apart_found [dict create]
set figures [dict create]
puts ""
puts [format "%-8s %6s %6s %8s %8s %8s %8s %8s  %-7s %s" clock sinks macros "min ns" "max ns" \
  "skew ns" "rise ns" "fall ns" verdict "latest sink"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    set sources [lmap source [get_property $clock sources] {port_pin_or_pin $source}]
    set forwarded [expr {[llength $sources] && [[lindex $sources 0] is_top_level_port]
      && [get_property [lindex $sources 0] direction] eq "output"}]
    puts [format "%-8s %6d %6s %8s %8s %8s %8s %8s  %-7s %s" $name 0 - - - - - - \
      [expr {$forwarded ? "n/a" : "FAIL"}] [expr {$forwarded ? "forwarded to [get_full_name $sources]" : "no sink"}]]
    if {!$forwarded} {
      incr failures
    }
    continue
  }
  set sorted {}
  set kept {}
  foreach item [dict get $arrivals $name] {
    set reason ""
    foreach {pattern text} $apart {
      if {[string match $pattern [lindex $item 1]]} {
        set reason $text
        dict set apart_found $pattern 1
      }
    }
    if {$reason eq ""} {
      lappend sorted $item
    } else {
      lappend kept [list {*}$item $reason]
    }
  }
  set sorted [lsort -real -index 0 $sorted]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
  foreach item $kept {
    lassign $item latency label macro source reason
    set offset [expr {[sta::time_sta_ui $latency] - [sta::time_sta_ui $median]}]
    set ok [expr {abs($offset) <= $apart_bound}]
    if {!$ok} {
      incr failures
    }
    lappend apart_notes [format "%s %s: %+.3f ns from the %s median of %s ns (%s edge), bound %.1f ns, %s" \
      [expr {$ok ? "PASS" : "FAIL"}] $label $offset $name [ns $median] $source $apart_bound $reason]
  }
  set pins [dict create]
  foreach item $sorted {
    lassign $item latency label macro source
    dict set pins $label $macro
    lappend by_edge($source) $latency
  }
  set macro_count [tcl::mathop::+ 0 {*}[dict values $pins]]
  foreach source {rise fall} {
    set spread($source) -
    if {[info exists by_edge($source)]} {
      set spread($source) [ns [expr {[tcl::mathfunc::max {*}$by_edge($source)] - [tcl::mathfunc::min {*}$by_edge($source)]}]]
    }
  }
  array unset by_edge
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set ok [expr {[sta::time_sta_ui $skew] <= $skew_limit}]
  if {!$ok} {
    incr failures
    lappend spread_notes "$name: earliest sink $earliest_pin at [ns $earliest] ns"
  }
  # insertion delay counts the sinks clocked apart too
  set insertion [list $latest $latest_pin]
  foreach item $kept {
    if {[lindex $item 0] > [lindex $insertion 0]} {
      set insertion [lrange $item 0 1]
    }
  }
  dict set figures $name [list $earliest {*}$insertion]

  # skew over every sink, the ones clocked apart included
  set every [lsort -real -index 0 [concat $sorted [lmap item $kept {lrange $item 0 3}]]]
  lassign [lindex $every 0] every_earliest every_earliest_pin
  lassign [lindex $every end] every_latest every_latest_pin
  set every_skew [expr {$every_latest - $every_earliest}]
  set every_ok [expr {[sta::time_sta_ui $every_skew] <= $skew_limit}]
  if {!$every_ok} {
    incr failures
  }
  lappend every_notes [format "%s %s: %s ns over %d sinks, earliest %s at %s ns, latest %s at %s ns" \
    [expr {$every_ok ? "PASS" : "FAIL"}] $name [ns $every_skew] [llength $every] \
    $every_earliest_pin [ns $every_earliest] $every_latest_pin [ns $every_latest]]
  puts [format "%-8s %6d %6d %8s %8s %8s %8s %8s  %-7s %s" $name [dict size $pins] $macro_count \
    [ns $earliest] [ns $latest] [ns $skew] $spread(rise) $spread(fall) [expr {$ok ? "PASS" : "FAIL"}] $latest_pin]
}
puts "skew: spread of the late arrivals at the sinks of each clock, limit $skew_limit ns\
  (rise and fall: among the sinks of one source edge)"
foreach note $spread_notes {
  puts "  $note"
}
puts "skew over every sink, the ones clocked apart included, limit $skew_limit ns:"
foreach note $every_notes {
  puts "  $note"
}
puts "clocked apart on purpose, left out of the skew above:"
foreach note $apart_notes {
  puts "  $note"
}
foreach {pattern text} $apart {
  if {![dict exists $apart_found $pattern]} {
    puts "FAIL $pattern: listed as clocked apart, but no sink matches"
    incr failures
  }
}
if {$unclocked} {
  puts "NOTE $unclocked register or macro clock pins receive no clock in mode $mode"
}
puts ""

# insertion delay
if {[dict exists $figures clk]} {
  lassign [dict get $figures clk] earliest latest latest_pin
  verdict "clk insertion delay" [expr {[sta::time_sta_ui $latest] <= $insertion_limit}] \
    "[ns $latest] ns from the clk port to $latest_pin (limit $insertion_limit ns)"
} else {
  verdict "clk insertion delay" 0 "no clk sink in mode $mode"
}

# hold buffers
# repair_timing -hold names each buffer it inserts hold<N> (with the
# resizer's TIMING source type). Fill and decap cells are no standard-cell area.
set cell_area 0.0
set hold_area 0.0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] "/."] end]] && [$inst getSourceType] eq "TIMING"} {
    set hold_area [expr {$hold_area + $area}]
    incr holds
  }
}
if {$cell_area <= 0} {
  verdict "hold buffers" 0 "no standard cell found"
} else {
  set share [expr {$hold_area / $cell_area}]
  verdict "hold buffers" [expr {$share < $hold_share_limit}] [format \
    "%d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit %.0f%%)" \
    $holds $hold_area [expr {100 * $share}] $cell_area [expr {100 * $hold_share_limit}]]
}

# clock-path slew
if {![dict size $clock_path_limits]} {
  puts "NOTE $sdc sets no clock-path slew limit (set_max_transition -clock_path), so clock-path slew is not measured"
} else {
  dict for {name limits} $clock_path_limits {
    array unset limit
    foreach item $limits {
      lassign $item edges value
      foreach edge {rise fall} {
        if {$edges in [list $edge rise_fall]} {
          set limit($edge) [expr {[info exists limit($edge)] ? min($limit($edge), $value) : $value}]
        }
      }
    }
    set limit_text [join [lmap edge {rise fall} {
      expr {[info exists limit($edge)] ? [format "%s %.3f ns" $edge $limit($edge)] : "$edge none"}
    }] ", "]
    set pins [tree_pins [get_clocks $name]]
    set worst ""
    set over 0
    foreach pin $pins {
      set pin_over 0
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {![string is double -strict $slew]} {
          error "unparsed slew at [get_full_name $pin]: $slew"
        }
        if {![info exists limit($edge)]} continue
        set excess [expr {$slew - $limit($edge)}]
        if {$excess > 0} {
          set pin_over 1
        }
        if {$worst eq "" || $excess > [lindex $worst 0]} {
          set worst [list $excess $slew $edge [get_full_name $pin]]
        }
      }
      incr over $pin_over
    }
    if {![llength $pins]} {
      verdict "clock-path slew $name" 0 "no pin found in the tree"
      continue
    }
    lassign $worst excess slew edge label
    verdict "clock-path slew $name" [expr {[llength $pins] && !$over}] [format \
      "%d pins, %d over, worst %.3f ns (%s) at %s, limit %s" \
      [llength $pins] $over $slew $edge $label $limit_text]
  }
}

puts ""
if {$failures} {
  puts "clock report: $failures failed in mode $mode at corner $corner"
  exit 1
}
puts "clock report: every figure within its limit in mode $mode at corner $corner"
