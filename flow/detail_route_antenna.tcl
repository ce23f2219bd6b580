# antenna pins left by the repair rounds
# A diode beside a gate cures it only when the router joins the diode to the
# gate's own piece of the layer in question. In run r14 the router took a
# 2 um jog of u_core.u_store.din_q[1][127] on Metal3, which left 205 um of
# Metal2 on the input of hold14631 alone (384 against 200), and joined each
# of the five diodes that the rounds placed on Metal3 too. A pin still over
# its ratio therefore gets a sg13g2_buf_8 beside it: the buffer's input,
# with 6.6 times the gate area of a sg13g2_dlygate4sd3_1, takes the long
# wire, and its output drives the pin over a few microns. The nets are then
# routed again, in up to three rounds, since a reroute can put another pin
# over its ratio (one in r16's test of this step).
source flow/clock_procs.tcl
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/drt_antennas_left.log
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# pins below a violated ratio, as inst/pin names of the report
proc antenna_pins {report} {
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
  return $pins
}

# Diodes count as loads, and in run r16 the rounds' diodes put nine drivers
# over the fanout limit of 8, with no repair after them. The diodes of such
# a net are taken out again, and the pins that they protected get buffers
# below, which leave the driver's load count as it was.
set rebuilt {}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  set diodes {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    incr loads
    if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$pin getInst]
    }
  }
  if {$loads <= 8 || ![llength $diodes]} continue
  foreach diode $diodes {
    odb::dbInst_destroy $diode
    incr removed
  }
  lappend rebuilt $net
}
puts "antenna: $removed diodes taken off [llength $rebuilt] nets over the fanout limit"

set pins [antenna_pins $report]
puts "antenna pins left after the repair rounds: [llength $pins] $pins"
set index 0
for {set round 1} {$round <= 3 && ([llength $pins] || [llength $rebuilt])} {incr round} {
  set buffers {}
  foreach name $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$pin getNet]

    # A clock pin is left as it is. In run r20's ECO the pin was a clock
    # leaf buffer's input after the clock balance: a buffer in front only
    # moved the violation to its own input and put it into the tree, and
    # the global route of the clock net stopped with GRT-0228 or crashed.
    if {[$net getSigType] eq "CLOCK"} {
      puts "antenna: $name is on clock net [$net getName] and is left over its ratio"
      continue
    }
    while {[$block findInst antenna_buffer_$index] ne "NULL" || [$block findNet antenna_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master antenna_buffer_$index]
    set driven [odb::dbNet_create $block antenna_net_$index]
    $pin disconnect
    $pin connect $driven
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    lassign [$pin getAvgXY] found x y
    lassign [nearest_row_point $block $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend rebuilt $net $driven
    puts "antenna: $name takes its input from [$buffer getName] beside it"
  }

  if {![llength $buffers] && ![llength $rebuilt]} {
    break
  }

  # only this round's buffers move while the placement is legalized
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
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

  foreach net $rebuilt {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    grt::add_net_to_route $net
  }
  # The nets stay below the top metals: in run r16 one of them took a guide
  # on TopMetal1 beside a VSS strap, and detailed routing ended on two
  # spacing violations there.
  source $::env(FASTROUTE_TCL)
  source flow/pad_ring_keepout.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-Metal5 -clock TopMetal1-TopMetal2
  global_route -congestion_iterations 30 -verbose
  source flow/detail_route_setup.tcl
  detailed_route {*}$::all_args
  set rebuilt {}
  set pins [antenna_pins $report]
  puts "antenna pins left after buffer round $round: [llength $pins] $pins"
}
