# The flow repairs scan shift paths as well, so it holds only the nclk clock
# mux and leaves test_mode free for the scan enable and the reset bypass.
set flow_leaves_test_mode_free 1
source constraints/func.sdc

# test-only paths
# Freed, test_mode and the scan pins make paths that exist only in test mode,
# where the shift and capture modes time them at 25 MHz. Between the
# functional clocks the flow would bound them as crossings, so it leaves them
# out: test_mode changes only with a TAP instruction, and scan in, scan
# enable and scan out use the host pins.
set_false_path -from [get_cells {u_core.u_tap.test_mode$*}]
set_false_path -from [get_ports {host_ad[*] host_we_n}] -to [get_clocks {clk nclk rclk tck}]
set_false_path -from [get_clocks {clk nclk rclk tck}] -to [get_ports {host_ad[*]}]

# The flow leaves test_mode free, so rst_n also reaches every register's
# reset through the test-mode bypass, which the capture mode times at the
# tester period. The flow bounds it at that period; the functional bound of
# one clk period to the synchronizers holds in the sign-off of func.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
