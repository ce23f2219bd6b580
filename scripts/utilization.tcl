set target 0.53
set tolerance 0.01

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

set odb build/flow/results/ihp-sg13g2/archerfish/base/6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb $::env(CHECK_ODB)
}
if {![file exists $odb]} {
  error "$odb is missing"
}
read_db $odb
set block [ord::get_db_block]

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The class of a core instance, from its LEF class, its cell and the name
# or source type that the tool which added it gives it.
proc classify {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set cell [$master getName]
  set name [lindex [split [$inst getName] "/."] end]
  set added [expr {[$inst getSourceType] eq "TIMING"}]
  if {$type eq "BLOCK"} {
    return macro
  }
  if {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $cell] || [string match sg13g2_decap_* $cell]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match TAP_* $name]} {
    return tap
  }
  if {$type eq "CORE_ANTENNACELL" || [string match ANTENNA_* $name]} {
    return antenna
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match sg13g2_tie* $cell]} {
    return tie
  }
  if {[regexp {^(clkbuf_|clkload|clk_tap$)} $name]} {
    return clock
  }
  if {$added && [regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {$added} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      return clock
    }
    return repair
  }
  if {[regexp {^scan_(lockup|out_mux|out_buffer)_} $name]} {
    return scan
  }
  return netlist
}

# tally
set classes {netlist scan macro clock hold repair tie tap antenna fill}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set outside 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "BLOCK" && ![string match CORE* $type]} {
    incr outside
    continue
  }
  set class [classify $inst]
  incr count($class)
  set area($class) [expr {$area($class) + [um2 [$inst getMaster]]}]
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
if {$core_area <= 0 || $count(netlist) == 0} {
  error "no core or no netlist cell in $odb"
}

set labels [dict create \
  netlist "netlist cells|every other cell" \
  scan    "scan cells|scan_lockup_*, scan_out_* (flow/scan_stitch.tcl)" \
  macro   "macros|LEF class BLOCK" \
  clock   "clock-tree buffers|clkbuf_*, clkload*, clk_tap, resizer cells on clock nets" \
  hold    "hold buffers|hold<N> with source type TIMING (repair_timing -hold)" \
  repair  "repair buffers|other cells of source type TIMING (resizer)" \
  tie     "tie cells|sg13g2_tie*, LEF class CORE TIEHIGH or TIELOW" \
  tap     "tap cells|LEF class CORE WELLTAP, TAP_*" \
  antenna "antenna cells|LEF class CORE ANTENNACELL, ANTENNA_*" \
  fill    "fill and decap cells|LEF class CORE SPACER, sg13g2_fill_*, sg13g2_decap_*"]

puts ""
puts "utilization: [file tail $odb], core [format %.2f [ord::dbu_to_microns [$core dx]]] x\
  [format %.2f [ord::dbu_to_microns [$core dy]]] um ([format %.0f $core_area] um2),\
  rows [format %.0f $row_area] um2 after the cuts at the macros"
puts ""
puts [format "%-20s %7s %12s %8s  %s" class cells "area um2" "of core" "recognised by"]
foreach class $classes {
  lassign [split [dict get $labels $class] |] label rule
  puts [format "%-20s %7d %12.0f %7.3f%%  %s" $label $count($class) $area($class) \
    [expr {100 * $area($class) / $core_area}] $rule]
}
puts "$outside pad-ring instances lie outside the core and are left out."
puts ""

set own [expr {($area(netlist) + $area(scan) + $area(macro)) / $core_area}]
set total 0.0
foreach class $classes {
  if {$class ne "fill"} {
    set total [expr {$total + $area($class)}]
  }
}
set total [expr {$total / $core_area}]
set ok [expr {abs($own - $target) <= $tolerance}]
puts [format "%s netlist share: %.3f%% of the core (netlist and scan cells and macros), target %.0f%% within %.0f point" \
  [expr {$ok ? "PASS" : "FAIL"}] [expr {100 * $own}] [expr {100 * $target}] [expr {100 * $tolerance}]]
puts [format "NOTE total on the layout: %.3f%% of the core (every cell but fill and decap, and macros)" [expr {100 * $total}]]
if {!$ok} {
  exit 1
}
