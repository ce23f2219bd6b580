set tester_clocks 1
source constraints/clocks.tcl

# The tester drives clk, hclk, rclk and tck from one 25 MHz source and pulses
# them once for a stuck-at capture, so every domain is timed against every
# other here.

# mode
# scan test: the TAP holds the SCAN instruction, so test_mode is high
set_case_analysis 1 [get_pins {u_core.u_tap.test_mode$*/Q}]
# scan test: the SCAN instruction is not MBIST, so mbist_hold is low
set_case_analysis 0 [get_pins {u_core.u_tap.mbist_hold$*/Q}]
# jtag_trst_n stays high so that the TAP keeps its SCAN instruction
set_case_analysis 1 [get_ports jtag_trst_n]

# board
# Outputs drive 10 pF of board. The bidirectional pads' tables end at 10 pF
# with the pad's own 0.27 pF counted, so host_ad and nand_dq carry 9.5 pF.
# Driven from the board, a bidirectional pad sees a sg13g2_buf_4 into its own
# 0.27 pF, a 0.38 ns edge at the slow corner; set_driving_cell would charge
# the board load as well, so those pins get that edge instead.
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports -filter "direction == input"]
set_input_transition 0.38 [get_ports -filter "direction == bidirect"]
set_load 10.0 [get_ports -filter "direction == output"]
set_load 9.5 [get_ports {host_ad[*] nand_dq[*]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# host bus, with scan in on host_ad[7:0] and scan out on host_ad[15:8]
# host_we_n is the scan enable here (scan_en is test_mode and host_we_n) and
# has no case analysis, so its fall before the capture edge and its rise
# after it are timed with the tester's input budget, as setup and hold at
# every scan register. Shift paths are then timed here too, with the clocks
# of the shift mode.
set host_inputs [get_ports {host_ad[*] host_a[*] host_be_n[*] host_ce_n host_adv_n host_we_n host_oe_n}]
set host_outputs [get_ports {host_ad[*] host_wait}]
set_input_delay -clock hclk -max 18.0 $host_inputs
set_input_delay -clock hclk -min 0.0 $host_inputs
set_output_delay -clock hclk -max 16.0 $host_outputs
set_output_delay -clock hclk -min 0.0 $host_outputs

# scan enable
# The tester changes host_we_n only in a tester period in which no clock
# pulses: the one after the last shift pulse, before the capture pulse, and
# the one after the capture pulse, before shifting resumes (Archerfish-NFC
# test note, Scan, Procedure). A change at most 18 ns into such a period
# reaches a rising-edge scan register before the next rising edge, one period
# later, as timed by default. A falling-edge scan register (the nclk phase
# register and the NAND read capture registers, clocked by clk inverted in
# test mode) first samples it at the falling edge of the next pulse, one and
# a half periods after the start of the stopped period, and not at the
# falling edge half a period in, which the stopped clocks do not give; the
# last falling edge before the change is that of the pulse one period
# earlier. Setup to those registers is therefore checked one period later
# and hold stays at the falling edge before the change. The scan shift
# simulation asserts the protocol (scripts/scan_shift_tb.sv), and fails a
# run that changes the scan enable with the clocks running.
set scan_fall_enables [get_pins -of_objects [all_registers -edge_triggered -fall_clock clk] -filter "lib_pin_name == SCE"]
# An empty list would leave the multicycle paths without an end point.
if {[llength $scan_fall_enables] == 0} {
  error "capture.sdc: no falling-edge scan register of clk found"
}
set_multicycle_path -setup 2 -end -from [get_ports host_we_n] -to $scan_fall_enables
set_multicycle_path -hold 1 -end -from [get_ports host_we_n] -to $scan_fall_enables

# NAND bus, strobed by the tester like the other outputs
set nand_outputs [get_ports {nand_dq[*] nand_cle nand_ale nand_wp_n nand_ce_n[*]}]
set_output_delay -clock nclk_we -max 16.0 $nand_outputs
set_output_delay -clock nclk_we -min 0.0 $nand_outputs

# The tester drives nand_dq from its own clock like every other input, and
# nand_re_n is only an output that it strobes, so the read data count from
# clk and not from the forwarded read strobe.
set_input_delay -clock clk -max 18.0 [get_ports {nand_dq[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {nand_dq[*]}]

# register ring
set_input_delay -clock rclk -max 18.0 [get_ports {ring_in ring_ld}]
set_input_delay -clock rclk -min 0.0 [get_ports {ring_in ring_ld}]
set_output_delay -clock rclk -max 16.0 [get_ports ring_out]
set_output_delay -clock rclk -min 0.0 [get_ports ring_out]

# JTAG
set_input_delay -clock tck -max 18.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]

# jtag_tdo changes on the falling edge of tck, and an IEEE 1149.1 receiver
# samples it on the next rising edge, half a period later, so its budget
# counts from that rising edge.
set_output_delay -clock tck -max 16.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]

# asynchronous inputs
# In test mode rst_n drives every register's reset directly. The tester
# releases it well apart from the capture pulse, so its release is bounded by
# one tester period and has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The ready/busy lines of the dies are levels, taken through a two-flop
# synchronizer, so they are bounded by one tester period without hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {nand_rb_n[*]}]
set_false_path -hold -from [get_ports {nand_rb_n[*]}]

# clock domain crossings
# Every path between clk, hclk, rclk and tck into a register's D input ends
# in a synchronizer, or carries FIFO words that a synchronized Gray pointer or
# toggle qualifies, as in functional use. Such a capture depends on the skew
# between the trees, so it is bounded by the tester period without clock
# latency, its hold check is cut, and the patterns must not expect a value
# captured through it. Paths into SCD and to the ports stay timed.
foreach capture {clk hclk rclk tck} {
  set data_pins [get_pins -of_objects [all_registers -edge_triggered -clock $capture] -filter "lib_pin_name == D"]
  foreach launch {clk hclk rclk tck} {
    if {$launch eq $capture} continue
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -to $data_pins
    set_false_path -hold -from [get_clocks $launch] -to $data_pins
  }
}
