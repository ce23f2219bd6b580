# pad clocks
set period [dict create clk 8.474 hclk 20.0 rclk 40.0 tck 40.0 nclk_we 25.422 nclk_re 25.422]
foreach name {clk hclk rclk tck} {
  create_clock -name $name -period [dict get $period $name] [get_ports $name]
}

# NAND strobes
# The strobes are clk/3 inverted, so they rise with clk edge 4 and fall with
# edge 7, through the model's arcs from clk to nand_we_n and nand_re_n.
create_generated_clock -name nclk_we -source [get_ports clk] -master_clock clk -edges {4 7 10} \
  [get_pins u_chip/nand_we_n]
create_generated_clock -name nclk_re -source [get_ports clk] -master_clock clk -edges {4 7 10} \
  [get_pins u_chip/nand_re_n]

foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {ceil(30.0 * [dict get $period [get_name $clock]]) / 1000.0}] $clock
  set_clock_uncertainty -hold 0.05 $clock
}
set_propagated_clock [all_clocks]

# board
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports -filter "direction == input"]
set_input_transition 0.38 [get_ports -filter "direction == bidirect"]
set_load 10.0 [get_ports -filter "direction == output"]
set_load 9.5 [get_ports {host_ad[*] nand_dq[*]}]

# The model's values hold the chip's derates already, so the board's derate
# is taken off the chip's instance.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 1.0 [get_cells u_chip]
set_timing_derate -late 1.0 [get_cells u_chip]

# host bus
set host_inputs [get_ports {host_ad[*] host_a[*] host_be_n[*] host_ce_n host_adv_n host_we_n host_oe_n}]
set host_outputs [get_ports {host_ad[*] host_wait}]
set_input_delay -clock hclk -max 10.0 $host_inputs
set_input_delay -clock hclk -min 2.0 $host_inputs
set_output_delay -clock hclk -max 8.0 $host_outputs
set_output_delay -clock hclk -min 0.0 $host_outputs
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {host_ad[*]}] -to [get_clocks {clk rclk tck}]

# NAND bus
# The chip launches its NAND outputs on nclk, every third rising clk edge, and
# the model's arcs start at clk. Setup is therefore taken from the clk edge
# 1.5 periods before the strobe rises, and hold from the one 1.5 periods after.
set nand_outputs [get_ports {nand_dq[*] nand_cle nand_ale nand_wp_n nand_ce_n[*]}]
set_output_delay -clock nclk_we -max 10.0 $nand_outputs
set_output_delay -clock nclk_we -min 0.0 $nand_outputs
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to [get_clocks nclk_we]
set_multicycle_path -hold -start 2 -from [get_clocks clk] -to [get_clocks nclk_we]
set_input_delay -clock nclk_re -clock_fall -max 22.0 [get_ports {nand_dq[*]}]
set_input_delay -clock nclk_re -clock_fall -min 5.0 [get_ports {nand_dq[*]}]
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
set_output_delay -clock tck -max 16.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]

# asynchronous inputs
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
set_max_delay 25.422 -ignore_clock_latency -from [get_ports {nand_rb_n[*]}]
set_false_path -hold -from [get_ports {nand_rb_n[*]}]

# clock domain crossings
set domains {{clk nclk_we nclk_re} hclk rclk tck}
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} continue
    set bound [tcl::mathfunc::min {*}[lmap name [concat $launch $capture] {dict get $period $name}]]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
