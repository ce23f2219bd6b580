set tester_clocks 0
source constraints/clocks.tcl

# mode
# memory test: the TAP holds the MBIST instruction, so test_mode is low
set_case_analysis 0 [get_pins {u_core.u_tap.test_mode$*/Q}]
# memory test: mbist_hold keeps the functional domains in reset while clk
# runs the March sequence through every macro's BIST port
set_case_analysis 1 [get_pins {u_core.u_tap.mbist_hold$*/Q}]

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

# host bus
set host_inputs [get_ports {host_ad[*] host_a[*] host_be_n[*] host_ce_n host_adv_n host_we_n host_oe_n}]
set host_outputs [get_ports {host_ad[*] host_wait}]
set_input_delay -clock hclk -max 10.0 $host_inputs
set_input_delay -clock hclk -min 2.0 $host_inputs
set_output_delay -clock hclk -max 8.0 $host_outputs
set_output_delay -clock hclk -min 0.0 $host_outputs

# Scan in shares host_ad[7:0]. Outside test mode those pins reach the other
# domains only at the scan data input of the first register of each chain,
# which the low scan enable ignores, so they are bounded there by the tester
# period at which the shift mode times them.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {host_ad[*]}] -to [get_clocks {clk nclk rclk tck}]

# NAND bus
# Data, command, address and chip enables leave on the nclk edge that starts
# a strobe's low phase, and the dies latch them on the strobe's rising edge.
set nand_outputs [get_ports {nand_dq[*] nand_cle nand_ale nand_wp_n nand_ce_n[*]}]
set_output_delay -clock nclk_we -max 10.0 $nand_outputs
set_output_delay -clock nclk_we -min 0.0 $nand_outputs

# Read data follow the falling read strobe at the pin by at most tREA (20 ns)
# plus 2 ns of board trace out and back, and stay until tRLOH (5 ns) after the
# next falling strobe, which every kept byte has because each read sequence ends
# with a discarded period.
set_input_delay -clock nclk_re -clock_fall -max 22.0 [get_ports {nand_dq[*]}]
set_input_delay -clock nclk_re -clock_fall -min 5.0 [get_ports {nand_dq[*]}]

# af_nand takes the byte on the falling clk edge 3.5 clk periods after the
# strobe fell, so setup moves to the fourth falling clk edge, and hold is
# checked at the first one after the next strobe. The bench's die model drives
# a wrong byte outside that window, so a capture at another edge fails there.
set_multicycle_path -setup -end 4 -from [get_ports {nand_dq[*]}] -to [get_clocks clk]
set_multicycle_path -hold -end 2 -from [get_ports {nand_dq[*]}] -to [get_clocks clk]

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
# rst_n reaches only the reset synchronizers here, so its release is bounded
# by one clk period and has no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# jtag_trst_n resets the TAP directly, and is released while TMS holds the
# TAP in Test-Logic-Reset, so it is bounded by one tck period without hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# The ready/busy lines of the dies are levels, taken through a two-flop
# synchronizer on nclk, so they are bounded by one nclk period without hold.
set_max_delay 25.422 -ignore_clock_latency -from [get_ports {nand_rb_n[*]}]
set_false_path -hold -from [get_ports {nand_rb_n[*]}]

# clock domain crossings
# clk (with the clocks made from it), hclk, rclk and tck are asynchronous.
# Every path between them ends in a synchronizer, or carries FIFO words that
# a synchronized Gray pointer or toggle qualifies, so it is bounded by the
# shorter period of the pair without clock latency, which keeps the bits of a
# Gray pointer within one capture cycle, and its hold check is cut.
set domains {{clk nclk nclk_we nclk_re} hclk rclk tck}
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} continue
    set bound [tcl::mathfunc::min {*}[lmap name [concat $launch $capture] {dict get $period $name}]]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
