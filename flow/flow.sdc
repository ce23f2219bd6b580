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
