# falling-edge sinks
# Each pad passes its falling edge about 0.6 ns after its rising one, and a
# falling-edge register sees an inverter more, so the lockup latches and the
# TAP's falling-edge registers arrived last in their domains (run r6: hclk
# 0.95 ns of skew, 0.32 ns among its rising-edge sinks). Each such sink now
# takes its clock from a buffer driven from the tree net whose arrival brings
# its falling edge to the median of the domain's rising-edge sinks. The nclk
# phase registers are clocked apart on purpose and stay where they are.
# The NAND read capture registers are clocked apart too, after the median,
# so that the byte from the dies is taken inside its data window. They were
# the latest clk sinks, 0.90 to 1.02 ns after the median and 3.64 ns after
# the clk port at the slow corner in run r19's routed tree, over the 1.0 ns
# bound and the 3.5 ns insertion limit, while their setup had 0.63 ns to
# spare. They are therefore taken up the tree like the others, to the net
# that brings them nearest read_capture_offset after the median. Needs the
# constraints read and the tree's parasitics estimated.

set block [ord::get_db_block]
set moved 0
set read_capture_offset 0.5e-9
set medians [dict create]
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
  dict set medians $clock_name $median

  # the pins to move: each falling-edge sink, or the inverter that serves it alone
  set groups [dict create]
  foreach pin [get_pins [all_registers -fall_clock $clock_name -clock_pins]] {
    set name [get_full_name $pin]
    set target $median
    if {[string match u_core.u_nand.read_byte* $name]} {
      set target [expr {$median + $read_capture_offset}]
    } elseif {[clocked_apart $name]} {
      continue
    }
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
    set best [list [expr {abs($latency - $target)}] $net]
    while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
      if {$driver eq ""} break
      set estimate [expr {$latency - $leaf_out + [source_latency [sta_pin $driver] $clock_name fall] + $leaf_delay}]
      if {abs($estimate - $target) < [lindex $best 0]} {
        set best [list [expr {abs($estimate - $target)}] $net]
      }
    }
    dict lappend groups [[lindex $best 1] getName] $iterm
    puts "falling edge: $name at [format %.3f [sta::time_sta_ui $latency]] ns, $clock_name median\
      [format %.3f [sta::time_sta_ui $median]] ns, target [format %.3f [sta::time_sta_ui $target]] ns,\
      to be clocked from [[lindex $best 1] getName]"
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

# nclk registers in test mode
# In shift and capture the nclk clock mux passes clk, and the tree builder,
# which sees the flow's functional constraints, hung the mux's test input on
# a net two levels below the trunk. The 21 nclk registers then arrived 0.41 ns
# before the earliest other clk sink and left 0.92 ns of clk skew at the slow
# corner (run r7). The test input now takes the tree net whose arrival, with
# the mux and the nclk tree behind it, brings those registers to the median
# of the clk domain, walking up from the clk register nearest the mux.
set mux [$block findInst u_core.u_clkrst.u_nclk_mux.u_cell]
set test_input [$mux findITerm A1]
sta::worst_slack_cmd max
set mux_out [source_latency [get_pins u_core.u_clkrst.u_nclk_mux.u_cell/X] nclk rise]
set nclk_sinks {}
set nclk_pins [dict create]
foreach pin [get_pins [all_registers -clock nclk -clock_pins]] {
  dict set nclk_pins [get_full_name $pin] 1
  if {[clocked_apart [get_full_name $pin]]} continue
  set latency [source_latency $pin nclk rise]
  if {$latency ne ""} {
    lappend nclk_sinks $latency
  }
}
if {![llength $nclk_sinks] || $mux_out eq ""} {
  error "no nclk latency at the clock mux or its registers"
}
set nclk_sinks [lsort -real $nclk_sinks]
set behind_mux [expr {[lindex $nclk_sinks [expr {[llength $nclk_sinks] / 2}]] - $mux_out}]

# the mux's own delay from clk, as the delay calculator gives it
set mux_delay ""
set dcalc_corner {}
if {[info exists ::env(CORNERS)]} {
  set dcalc_corner [list -corner [lindex $::env(CORNERS) 0]]
}
sta::redirect_string_begin
report_dcalc -from u_core.u_clkrst.u_nclk_mux.u_cell/A1 -to u_core.u_clkrst.u_nclk_mux.u_cell/X -max {*}$dcalc_corner
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s*Delay\s*=?\s*([-0-9.]+)} $line -> value] && $mux_delay eq ""} {
    set mux_delay [sta::time_ui_sta $value]
  }
}
if {$mux_delay eq ""} {
  error "no delay for the nclk clock mux's test input"
}

set median [dict get $medians clk]
sta::worst_slack_cmd max
lassign [$test_input getAvgXY] found mux_x mux_y
set nearest ""
foreach pin [get_pins [all_registers -rise_clock clk -clock_pins]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[clocked_apart [get_full_name $pin]] || [dict exists $nclk_pins [get_full_name $pin]]} continue
  lassign [$iterm getAvgXY] found x y
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $iterm]
  }
}
set driver [driver_of [[lindex $nearest 1] getNet]]
set best ""
while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
  set latency [source_latency [sta_pin $driver] clk rise]
  if {$latency ne ""} {
    set estimate [expr {$latency + $mux_delay + $behind_mux}]
    if {$best eq "" || abs($estimate - $median) < [lindex $best 0]} {
      set best [list [expr {abs($estimate - $median)}] [$driver getNet] $estimate]
    }
  }
  set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
}
if {$best eq ""} {
  error "no clk tree net above [[[lindex $nearest 1] getInst] getName]"
}
$test_input disconnect
$test_input connect [lindex $best 1]
puts "nclk test input: [llength $nclk_sinks] registers [format %.3f [sta::time_sta_ui $behind_mux]] ns behind the mux,\
  clocked from [[lindex $best 1] getName] for [format %.3f [sta::time_sta_ui [lindex $best 2]]] ns against the\
  clk median [format %.3f [sta::time_sta_ui $median]] ns"
