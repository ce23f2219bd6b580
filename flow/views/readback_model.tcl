foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEWS_MODEL)
set cell [get_lib_cells $::env(VIEWS_LIBRARY)/$::env(VIEWS_DESIGN)]
set pins [get_lib_pins -of_objects $cell]
puts "model: [get_name $cell] with [llength $pins] pins"

# a board with one port for each pin of the chip
set bits [dict create]
foreach pin $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} [get_name $pin] -> bus index]} {
    dict lappend bits $bus "${bus}_${index}_"
  }
}
set ports {}
set declarations {}
set connections {}
foreach pin $pins {
  set name [get_name $pin]
  if {[string match {*\[*} $name]} continue
  set direction [dict get {input input output output bidirect inout} [get_property $pin direction]]
  set nets [expr {[dict exists $bits $name] ? [dict get $bits $name] : [list $name]}]
  foreach net $nets {
    lappend ports $net
    lappend declarations "  $direction $net;"
  }
  lappend connections "    .$name\(\{[join $nets {, }]\}\)"
}
set board $::env(VIEWS_WORK)/board_$::env(VIEWS_CORNER).v
set file [open $board w]
puts $file "module board ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $::env(VIEWS_DESIGN) u_chip (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $board
link_design board

# the functional port constraints, with the board's driver
foreach {name period} {clk 8.474 hclk 20.0 rclk 40.0 tck 40.0} {
  create_clock -name $name -period $period [get_ports $name]
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $name]
  set_clock_uncertainty -hold 0.05 [get_clocks $name]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports -filter "direction == input"]
set_load 10.0 [get_ports -filter "direction == output"]
set host_inputs [get_ports {host_a_* host_be_n_* host_ce_n host_adv_n host_we_n host_oe_n}]
set_input_delay -clock hclk -max 10.0 $host_inputs
set_input_delay -clock hclk -min 2.0 $host_inputs
set_output_delay -clock hclk -max 8.0 [get_ports host_wait]
set_output_delay -clock hclk -min 0.0 [get_ports host_wait]
set_input_delay -clock rclk -max 18.0 [get_ports {ring_in ring_ld}]
set_input_delay -clock rclk -min 0.0 [get_ports {ring_in ring_ld}]
set_output_delay -clock rclk -max 16.0 [get_ports ring_out]
set_output_delay -clock rclk -min 0.0 [get_ports ring_out]
set_input_delay -clock tck -max 18.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock tck -clock_fall -max 16.0 [get_ports jtag_tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports jtag_tdo]

source flow/views/port_slack.tcl
report_port_slack "model func $::env(VIEWS_CORNER)" 1
