# falling-edge sinks
# Each pad passes its falling edge about 0.6 ns after its rising one, and a
# falling-edge register sees an inverter more, so the lockup latches and the
# TAP's falling-edge registers arrived last in their domains (run r6: hclk
# 0.95 ns of skew, 0.32 ns among its rising-edge sinks). Each such sink now
# takes its clock from a buffer driven from the tree net whose arrival brings
# its falling edge to the median of the domain's rising-edge sinks. The nclk
# phase registers and the NAND read capture registers are clocked apart on
# purpose and stay where they are. Needs the constraints read and the tree's
# parasitics estimated.

set block [ord::get_db_block]
set moved 0
foreach clock_name {clk hclk rclk tck} {
  sta::worst_slack_cmd max
  set rising {}
  foreach pin [get_pins [all_registers -rise_clock $clock_name -clock_pins]] {
    set latency [source_latency $pin $clock_name rise]
    if {$latency ne ""} {
      lappend rising $latency
    }
  }
  if {![llength $rising]} {
    error "no rising-edge sink of $clock_name"
  }
  set rising [lsort -real $rising]
  set median [lindex $rising [expr {[llength $rising] / 2}]]

  # the pins to move: each falling-edge sink, or the inverter that serves it alone
  set groups [dict create]
  foreach pin [get_pins [all_registers -fall_clock $clock_name -clock_pins]] {
    set name [get_full_name $pin]
    if {[clocked_apart $name]} continue
    set latency [source_latency $pin $clock_name fall]
    if {$latency eq ""} {
      error "no falling edge of $clock_name at $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driver_of [$iterm getNet]]
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
        && [llength [[$iterm getNet] getITerms]] == 2} {
      set iterm [[$driver getInst] findITerm A]
    }

    # up the tree: the net whose arrival puts this sink nearest the median
    set net [$iterm getNet]
    set driver [driver_of $net]
    set leaf_out [source_latency [sta_pin $driver] $clock_name fall]
    set leaf_delay [expr {$leaf_out - [source_latency [sta_pin [[$driver getInst] findITerm A]] $clock_name fall]}]
    set best [list [expr {abs($latency - $median)}] $net]
    while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
      if {$driver eq ""} break
      set estimate [expr {$latency - $leaf_out + [source_latency [sta_pin $driver] $clock_name fall] + $leaf_delay}]
      if {abs($estimate - $median) < [lindex $best 0]} {
        set best [list [expr {abs($estimate - $median)}] $net]
      }
    }
    dict lappend groups [[lindex $best 1] getName] $iterm
    puts "falling edge: $name at [format %.3f [sta::time_sta_ui $latency]] ns, $clock_name median\
      [format %.3f [sta::time_sta_ui $median]] ns, to be clocked from [[lindex $best 1] getName]"
  }

  dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    if {$net eq [[lindex $iterms 0] getNet]} continue
    set master [[[driver_of [[lindex $iterms 0] getNet]] getInst] getMaster]
    buffer_clock_pins $block $master $net $iterms clkbuf_fall_$moved clk_fall_$moved
    incr moved
  }
}
puts "falling edge: $moved buffers added"
