set low_limit 12.0
set high_limit 10.0
set duty_min 0.47
set duty_max 0.53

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

# latency of one clock at a pin, {pin_edge side} to seconds
proc edge_latencies {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string first "(clock " $tag] < 0} continue
        if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> name mark kind]} {
          $paths finish
          error "unparsed arrival tag at [get_full_name $pin]: $tag"
        }
        if {$name ne $clock} continue
        if {$kind ne "prop"} {
          $paths finish
          error "$clock is ideal at [get_full_name $pin]"
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        if {[dict exists $found $edge $side]} {
          set latency [tcl::mathfunc::$side $latency [dict get $found $edge $side]]
        }
        dict set found $edge $side $latency
      }
      $paths finish
    }
  }
  return $found
}

# inputs
set results build/flow/results/ihp-sg13g2/archerfish/base
set odb [env_or CHECK_ODB $results/6_final.odb]
set corner [env_or CHECK_CORNER ""]
set sdc [env_or CHECK_SDC constraints/func.sdc]
set out [env_or CHECK_OUT build/clockcheck]
if {$corner eq ""} {
  error "set CHECK_CORNER"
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
set tree 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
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
# TritonCTS names every buffer it adds clkbuf_*, and the port budgets of the
# constraints follow the tree only when told that one exists.
if {$tree} {
  set ::clock_tree_built 1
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

# clk and nclk
# The widths below hold for nclk rising with clk edge 1 and falling with
# clk edge 4, so the constraints must define it that way.
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set nclk [sta::find_clock nclk]
if {$nclk eq "NULL"} {
  error "$sdc defines no nclk"
}
set nclk_fall [sta::time_sta_ui [$nclk time fall]]
set nclk_period [sta::time_sta_ui [$nclk period]]
if {abs($nclk_fall - 1.5 * $period) > 1e-3 || abs($nclk_period - 3 * $period) > 1e-3} {
  error "nclk falls at $nclk_fall ns with a period of $nclk_period ns, not at clk edge 4 of a clk/3"
}

puts ""
puts "strobe pulse: corner $corner, [file tail $odb], constraints $sdc"
puts "parasitics: $parasitics"
puts "clock tree: [expr {$tree ? "built" : "not built (no clkbuf_* cells)"}]"
puts [format "clk period %.3f ns, duty %.0f%% to %.0f%%" $period [expr {100 * $duty_min}] [expr {100 * $duty_max}]]

# widths at the pads
# The pad falls with nclk rising (clk edge 1) and rises with nclk falling
# (clk edge 4, (1 + duty) periods later), so a low pulse lasts
# (1 + duty) periods plus the rise latency less the fall latency, and the
# high pulse the rest of three periods. The worst of each takes the early
# arrival of one edge against the late arrival of the other, with no credit
# for the common path.
puts ""
puts [format "%-10s %-8s %17s %17s %9s %9s" strobe clock "pad fall ns" "pad rise ns" "low ns" "high ns"]
puts [format "%-10s %-8s %8s %8s %8s %8s" "" "" early late early late]
foreach {port clock} {nand_we_n nclk_we nand_re_n nclk_re} {
  if {[get_ports -quiet $port] eq "" || [sta::find_clock $clock] eq "NULL"} {
    verdict "$port pulse" 0 "no port $port or no clock $clock"
    continue
  }
  set sources [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
  if {$sources ne [list $port]} {
    verdict "$port pulse" 0 "$clock is defined on $sources, not on $port"
    continue
  }
  set latencies [edge_latencies [sta::get_port_pin [get_ports $port]] $clock]
  set missing {}
  foreach key {{fall min} {fall max} {rise min} {rise max}} {
    if {![dict exists $latencies {*}$key]} {
      lappend missing $key
    }
  }
  if {[llength $missing]} {
    verdict "$port pulse" 0 "no arrival of $clock at the pad for [join $missing ", "]"
    continue
  }
  foreach edge {fall rise} {
    foreach side {min max} {
      set latency($edge,$side) [sta::time_sta_ui [dict get $latencies $edge $side]]
    }
  }
  set low [expr {(1 + $duty_min) * $period + $latency(rise,min) - $latency(fall,max)}]
  set high [expr {(2 - $duty_max) * $period + $latency(fall,min) - $latency(rise,max)}]
  set low_late [expr {(1 + $duty_min) * $period + $latency(rise,max) - $latency(fall,max)}]
  set high_late [expr {(2 - $duty_max) * $period + $latency(fall,max) - $latency(rise,max)}]
  puts [format "%-10s %-8s %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f" $port $clock \
    $latency(fall,min) $latency(fall,max) $latency(rise,min) $latency(rise,max) $low $high]
  lappend verdicts \
    [list "$port low" [expr {$low >= $low_limit}] [format \
      "%.3f ns at %.0f%% clk duty, %.3f ns with late arrivals on both edges (at least %.1f ns)" \
      $low [expr {100 * $duty_min}] $low_late $low_limit]] \
    [list "$port high" [expr {$high >= $high_limit}] [format \
      "%.3f ns at %.0f%% clk duty, %.3f ns with late arrivals on both edges (at least %.1f ns)" \
      $high [expr {100 * $duty_max}] $high_late $high_limit]]
}
puts ""
if {[info exists verdicts]} {
  foreach item $verdicts {
    verdict {*}$item
  }
}

puts ""
if {$failures} {
  puts "strobe pulse: $failures failed at corner $corner"
  exit 1
}
puts "strobe pulse: both strobes within their limits at corner $corner"
