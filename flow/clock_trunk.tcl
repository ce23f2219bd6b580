# clock nets for the tree builder
# Given a list, the tree builder buffers only the nets on it, so it gets
# every clock net that reaches a register, a latch, a clock gate or a macro:
# the pad clocks and the nets behind the clock gates and the nclk mux. The
# flow gives each falling-edge register an inverter of its own on the tree,
# and the strobe nets into the output pads are left as they are.
set block [ord::get_db_block]
sta::worst_slack_cmd max
set clock_nets {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [llength [$db_net getBTerms]]} continue
  set clocked 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set clocked [expr {[sta::is_clock $driver] && ![string match sg13g2_inv_* [get_property [get_cells -of_objects $driver] ref_name]]}]
  }
  if {!$clocked} continue
  foreach pin [$db_net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isInputSignal] && ([$master isBlock] || [string match {sg13g2_*d[fl]*} [$master getName]]
        || [string match {sg13g2_*lgcp*} [$master getName]])} {
      lappend clock_nets $name
      break
    }
  }
}
puts "clock tree: [llength $clock_nets] clock nets for the tree builder: $clock_nets"

# macro clock pins
# The tree builder gives macros a tree of their own, which came out 1.3 ns
# shallower than the registers' (run r4). Their clock pins are taken off the
# nets here and hung beside leaves of the register tree once it is built
# (flow/cts_repair.tcl), so that they see the registers' latency.
set ::macro_clock_pins {}
foreach name $clock_nets {
  set net [$block findNet $name]
  foreach pin [$net getITerms] {
    if {![[[$pin getInst] getMaster] isBlock]} continue
    lappend ::macro_clock_pins [list [[$pin getInst] getName] [[$pin getMTerm] getName] $name]
    $pin disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held back"

# clk trunk
# The tree builder puts the root buffer of each tree at the centre of its
# sinks and leaves the net from the clock source to it unbuffered. For clk
# that net runs from the south-west pad to the middle of the core, and is the
# trunk: it takes the clock layers' range over the macro strips
# (flow/fastroute.tcl), and clock nets are not repaired here, which
# would cut it into buffered pieces in the channels. The builder's default
# wide rule for the upper tree nets took up to 300 tracks a gcell at global
# route (run r5), so the tree routes without one.
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $clock_nets " "]]
