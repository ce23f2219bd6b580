# The flow repairs scan shift paths as well, so it holds only the nclk clock
# mux and leaves test_mode free for the scan enable and the reset bypass.
set flow_leaves_test_mode_free 1
source constraints/func.sdc

# test-only paths
# Freed, test_mode and the scan pins make paths that exist only in test mode,
# where the shift and capture modes time them at 25 MHz. Between the
# functional clocks the flow would bound them as crossings, so it leaves out
# their setup: test_mode changes only with a TAP instruction, and scan in,
# scan enable and scan out use the host pins. Hold from the host pins stays,
# for scan in.
set_false_path -from [get_cells {u_core.u_tap.test_mode$*}]
set_false_path -setup -from [get_ports {host_ad[*] host_we_n}] -to [get_clocks {clk nclk rclk tck}]
set_false_path -from [get_clocks {clk nclk rclk tck}] -to [get_ports {host_ad[*]}]

# The flow leaves test_mode free, so rst_n also reaches every register's
# reset through the test-mode bypass, which the capture mode times at the
# tester period. The flow bounds it at that period; the functional bound of
# one clk period to the synchronizers holds in the sign-off of func.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]

# NAND outputs
# Their budgets count from the forwarded write strobe, whose latency the
# flow's two-corner session mixes between the corners: nand_wp_n read
# -4.2 ns at global route and +1.5 ns at sign-off (run r5), and repair spent
# its effort there. The flow leaves them to the sign-off of each corner.
set_false_path -to [get_ports {nand_dq[*] nand_cle nand_ale nand_wp_n nand_ce_n[*]}]

# input hold in the test modes
# The test modes allow the host inputs down to 0 ns after the pin edge of
# their clock, where func allows 2 ns, and scan in on host_ad[7:0] reaches the
# first register of each chain in every domain. Repair takes the test modes'
# minimum, so that hold holds through the input pads there too.
set_input_delay -clock hclk -min 0.0 $host_inputs
foreach clock {clk rclk tck} {
  set_input_delay -clock $clock -min 0.0 -add_delay [get_ports {host_ad[0] host_ad[1] host_ad[2] host_ad[3] host_ad[4] host_ad[5] host_ad[6] host_ad[7]}]
}
