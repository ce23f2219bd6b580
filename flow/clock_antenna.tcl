# clock pins over their antenna ratio
# The route stage leaves a clock pin over its ratio (flow/detail_route_antenna.tcl),
# since a buffer in front of a clock leaf buffer only moved the violation to
# its own input (run r20). Those left are on TopMetal1, where the clock nets
# run: in run r27 a far-sink buffer's input read 402 against 200. Every lower
# layer is joined by then, so a diode beside the pin takes its limit up to
# the diffusion ratio. The net is routed again with the diode as one more
# load of a few femtofarads.
source flow/clock_procs.tcl
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set report $::env(REPORTS_DIR)/drt_clock_antennas.log

check_antennas -report_violating_nets -report_file $report
set pins {}
set pin ""
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
    lappend pins $pin
  }
}
close $channel

set diodes {}
set nets {}
set index 0
foreach name $pins {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$pin getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  while {[$block findInst clock_diode_$index] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block $diode_master clock_diode_$index]
  [$diode findITerm A] connect $net
  lassign [$pin getAvgXY] found x y
  lassign [nearest_row_point $block $x $y] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  if {$net ni $nets} {
    lappend nets $net
  }
  puts "antenna: $name on clock net [$net getName] gets [$diode getName] beside it"
}

if {[llength $diodes]} {
  # only the diodes move while the placement is legalized
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  source $::env(FASTROUTE_TCL)
  source flow/pad_ring_keepout.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-Metal5 -clock TopMetal1-TopMetal2
  global_route -congestion_iterations 30 -verbose
  source flow/detail_route_setup.tcl
  detailed_route {*}$route_args
}
