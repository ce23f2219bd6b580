# clk leaf balance
# The tree builder balances the tree on its own estimates, and the routed
# tree came out wider: the rising-edge clk sinks of run r6b spread from 2.36
# to 3.17 ns at the slow corner, where the tree stage of run r5 had read
# 0.47 ns, and the latest leaves hung on long wires. On the extracted routed
# tree, each leaf buffer whose latest sink lies more than leaf_window after
# the median of the domain takes its input from the net one to three levels
# up whose arrival brings it nearest the median, as a sibling of its former
# parent. A net takes at most one such leaf and keeps the fanout limit of
# 8: in run r7c, with up to two a net, 45 moves slowed the nets they joined
# and the latest sink went from 3.30 to 3.45 ns. A leaf whose latest sink lies more than leaf_window before the median
# gets a buffer of its own size in front. Registers clocked apart on purpose
# are left where they are.
source flow/clock_procs.tcl

set leaf_window 0.3e-9
set leaf_reach [ord::microns_to_dbu 200]
set clock_name clk
set block [ord::get_db_block]
sta::worst_slack_cmd max

# latest sink of each leaf
set leaves [dict create]
set inner [dict create]
set latencies {}
foreach pin [get_pins [all_registers -rise_clock $clock_name -clock_pins]] {
  set name [get_full_name $pin]
  set latency [source_latency $pin $clock_name rise]
  if {[clocked_apart $name] || $latency eq ""} continue
  lappend latencies $latency
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue

  # only a buffer that drives no other clock cell is a leaf (the tree
  # builder's dummy loads, clkload*, aside)
  set leaf [[$driver getInst] getName]
  if {[dict exists $inner $leaf]} continue
  foreach load [$net getITerms] {
    if {$load ne $driver && ![string match clkload* [[$load getInst] getName]]
        && [regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
      dict set inner $leaf 1
    }
  }
  if {[dict exists $inner $leaf]} continue
  if {![dict exists $leaves $leaf] || $latency > [dict get $leaves $leaf]} {
    dict set leaves $leaf $latency
  }
}
set latencies [lsort -real $latencies]
set median [lindex $latencies [expr {[llength $latencies] / 2}]]
puts "clock balance: $clock_name rising-edge sinks from [format %.3f [sta::time_sta_ui [lindex $latencies 0]]]\
  to [format %.3f [sta::time_sta_ui [lindex $latencies end]]] ns, median [format %.3f [sta::time_sta_ui $median]] ns,\
  [dict size $leaves] leaves"

set raised 0
set delayed 0
set added [dict create]
dict for {leaf_name latency} $leaves {
  set leaf [$block findInst $leaf_name]
  set input [$leaf findITerm A]
  set parent [driver_of [$input getNet]]
  if {$parent eq ""} continue
  set parent_out [source_latency [sta_pin $parent] $clock_name rise]

  # early: one buffer of the leaf's size in front
  if {$latency < $median - $leaf_window} {
    set index 0
    while {[$block findInst clkbuf_balance_$index] ne "NULL"} {
      incr index
    }
    buffer_clock_pins $block [$leaf getMaster] [$input getNet] [list $input] \
      clkbuf_balance_$index clk_balance_$index
    puts "clock balance: $leaf_name at [format %.3f [sta::time_sta_ui $latency]] ns behind clkbuf_balance_$index"
    incr delayed
    continue
  }
  if {$latency <= $median + $leaf_window} continue

  set best ""
  set driver $parent
  for {set level 1} {$level <= 3} {incr level} {
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} break
    set name [$net getName]
    set taken [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    if {[llength [$net getITerms]] >= 8 || $taken >= 1} continue

    # In run r20 a leaf taken three levels up hung on a net whose nearest
    # pin stood 337 um away, and its new input wire went over its antenna
    # ratio, which the ECO's reroute cannot mend on a clock net. A net with
    # no pin within leaf_reach of the leaf is passed over.
    lassign [$input getAvgXY] found input_x input_y
    set nearest ""
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $leaf_reach} continue
    set estimate [expr {$latency - $parent_out + [source_latency [sta_pin $driver] $clock_name rise]}]
    if {$estimate < $median - $leaf_window} continue
    if {$best eq "" || abs($estimate - $median) < [lindex $best 0]} {
      set best [list [expr {abs($estimate - $median)}] $net $estimate]
    }
  }
  if {$best eq "" || [lindex $best 0] >= $latency - $median} continue
  lassign $best distance net estimate
  $input disconnect
  $input connect $net
  dict incr added [$net getName]
  puts "clock balance: $leaf_name at [format %.3f [sta::time_sta_ui $latency]] ns now driven from\
    [$net getName], about [format %.3f [sta::time_sta_ui $estimate]] ns"
  incr raised
}
puts "clock balance: $raised leaves moved up the tree, $delayed behind a new buffer"
