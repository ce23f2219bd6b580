# Clocks of every mode. The mode file sets tester_clocks to 1 for shift and
# capture, where the tester drives every clock pad at 25 MHz.

if {$tester_clocks} {
  set period [dict create clk 40.0 hclk 40.0 rclk 40.0 tck 40.0 nclk 40.0]
} else {
  set period [dict create clk 8.474 hclk 20.0 rclk 40.0 tck 40.0 nclk 25.422]
}

# pad clocks
foreach name {clk hclk rclk tck} {
  create_clock -name $name -period [dict get $period $name] [get_ports $name]
}

# nclk divider
# nclk is defined at the test clock mux, the first gate after the divider's
# rising and falling phase registers, and rises with clk edge 1, falls with
# edge 4 and rises again with edge 7 (clk/3 at 50% duty). The clk/12 setting
# used before SET FEATURES has the same alignment and a longer period. In
# test mode the mux passes clk itself and no nclk is defined.
if {!$tester_clocks} {
  create_generated_clock -name nclk -source [get_ports clk] -edges {1 4 7} \
    [get_pins u_core.u_clkrst.u_nclk_mux.u_cell/X]
}

# NAND strobes
# The write and read strobes are nclk (clk in test mode) through the clock
# gates of the pin sequencer and an inverter, forwarded to the pins, where the
# dies latch data on their rising edge. The master is named because OpenSTA
# does not finish the search for it behind the clock mux.
set strobe_master [expr {$tester_clocks ? "clk" : "nclk"}]
create_generated_clock -name nclk_we -source [get_pins u_core.u_nand_phy.u_we_gate.u_cell/GCLK] \
  -master_clock $strobe_master -divide_by 1 -invert [get_ports nand_we_n]
create_generated_clock -name nclk_re -source [get_pins u_core.u_nand_phy.u_re_gate.u_cell/GCLK] \
  -master_clock $strobe_master -divide_by 1 -invert [get_ports nand_re_n]

# uncertainty, 3% of the period (rounded up to the picosecond) for setup and 50 ps for hold
dict set period nclk_we [dict get $period nclk]
dict set period nclk_re [dict get $period nclk]
foreach clock [all_clocks] {
  set setup [expr {ceil(30.0 * [dict get $period [get_name $clock]]) / 1000.0}]
  set_clock_uncertainty -setup $setup $clock
  set_clock_uncertainty -hold 0.05 $clock
}
