include = "signoff/archerfish.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/archerfish/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/archerfish/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/archerfish/base/7_chip.gds"

# the drop limit holds at 1.25 times the MBIST power, and static drop scales with the current
[[goal]]
figure = "ir_drop_125_pct"
value = "ir_drop_pct * 1.25"
max = 2.0

# The board's load lies above the output pads' own Liberty limits (2.2 pF
# and 1.2 ns at the slow corner), though their tables reach 10 pF and more.
[[timing.macro_pin]]
name = ["g_pad_*/pad", "u_pad_*/pad"]
reason = "the bond side of each pad drives the board's 10 pF (9.5 pF at the bidirectional pads), inside the range of the pad's delay tables but above its Liberty limits"

# registers clocked apart on purpose (flow/cts_repair.tcl and the read
# capture's own clock), also left out of the skew of scripts/clock_report.tcl
[[timing.offset]]
name = ["u_core.u_clkrst.rise_phase*", "u_core.u_clkrst.fall_phase*"]
reason = "the nclk phase registers take the clock four tree levels above their leaf, so that the read strobe leaves the core early enough for the read capture (run r5 missed it by 1.12 ns with them at the leaves)"

[[timing.offset]]
name = ["u_core.u_nand.read_byte*"]
reason = "the NAND read capture registers take the byte on the falling clk edge, which the clk pad passes about 0.6 ns after its rising edge; their clock is placed in the dies' data window (0.39 ns of setup and 0.41 ns of hold in run r6), and moving it to the mean of the rising-edge registers would take the setup below zero"

# the pad cells' own Liberty, at the voltages of the core corners and a 3.3 V ring
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# the platform's copy of the single-port Liberty limits A_DOUT to 6.4e-14 pF, so the kit's is read
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[power]
workload = "test=mbist"
mode = "mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
# feed points at the straps of the ten core supply pads, printed by scripts/power_sources.tcl
sources.VDD = [["TopMetal2", 2525.50, 924.66], ["TopMetal2", 2525.50, 1495.37], ["TopMetal2", 984.00, 2525.50], ["TopMetal2", 1134.99, 286.50], ["TopMetal2", 286.50, 473.87]]
sources.VSS = [["TopMetal2", 2507.00, 1011.91], ["TopMetal2", 2507.00, 1584.41], ["TopMetal1", 1104.41, 2507.00], ["TopMetal1", 1311.91, 305.00], ["TopMetal2", 305.00, 591.91]]

# lockup latches of the scan chains (flow/scan_stitch.tcl)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the scan bit for half a cycle where a chain passes from one clock domain to the next"

# crossings in scan capture
# The tester pulses every clock once from one source, and the capture mode's
# constraints time every domain against every other.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "u_core.u_freelist.read_live_q", "u_core.u_freelist.write_start[1]", "u_core.u_host_cdc.core_live_q", "u_core.u_host_cdc.host_start[1]"]
reason = "in test mode rst_n bypasses the reset synchronizers and reaches every register's reset, and the live flags reach the link resets directly; the tester holds them steady around the capture pulse"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_core.*"]
to = ["host_ad", "u_core.u_host.host_ad_out", "u_core.u_host.host_wait", "u_core.u_host.push_data", "u_core.u_host.held_word", "u_core.u_host.word_addr", "u_core.u_host_cdc.queue_entry"]
reason = "in test mode the last register of each chain drives host_ad[15:8], and the pads read that value back into the host registers; one tester pulse captures it"

# The capture mode leaves the scan enable (host_we_n) free, so that its
# change is timed, and so the shift paths of the chains, scan in on host_ad
# and the enable itself reach registers of every domain there, beside the
# functional crossings. Every path of the mode is synchronous to the one
# tester source.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["*"]
reason = "in the capture mode the tester drives clk, hclk, rclk and tck from one 25 MHz source and pulses each once, and the constraints time every path between the domains, the scan enable's and the chains' among them, with setup and hold against that source; a synchronizer's first stage there is an ordinary chain register, and nothing is captured across domains that the patterns expect to be settled otherwise"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["nand_rb_n"]
reason = "ready/busy levels of the dies, taken by a two-flop synchronizer on nclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_cdc.write_gray", "u_core.u_host_cdc.read_gray", "u_core.u_host_cdc.consumed_gray", "u_core.u_host_cdc.returned_gray", "u_core.u_host_cdc.write_bin[2]", "u_core.u_host_cdc.consumed_bin[2]", "u_core.u_host_cdc.returned_bin[2]", "u_core.u_host_cdc.read_bin[2]", "u_core.u_freelist.write_gray", "u_core.u_freelist.read_gray"]
reason = "Gray-coded FIFO and credit pointers; the top bit of a binary count equals that of its Gray code, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_cdc.rsp_toggle", "u_core.u_ring.creq_toggle", "u_core.u_ctrl.cack_toggle", "u_core.u_tap.mbist_start"]
reason = "request and response toggles, each changed once for a transfer and held until the other side answers, and the MBIST start level"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done", "u_core.u_mbist.running", "u_core.u_mbist.g_wide[*].u_collar.fail", "u_core.u_mbist.u_collar_free.fail", "u_core.u_host_cdc.core_ready_q"]
to = ["u_core.u_tap.u_status_sync.sync_meta", "u_core.u_host_cdc.u_ready_sync.sync_meta"]
reason = "levels: the MBIST status read through the TAP, and core ready, each from a register of its own; done rises five clk periods after the last edge at which a fail flag can change, and each path is bounded by one clk period without clock latency, so a fail flag reaches the TAP's synchronizer before done while the collar's clock latency exceeds the engine's by less than four clk periods (33.9 ns, against the clock_latency_ns figure)"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "u_core.u_clkrst.u_clk_sync.q", "u_core.u_clkrst.u_hclk_sync.q", "u_core.u_clkrst.u_rclk_sync.q", "u_core.u_freelist.read_live_q", "u_core.u_freelist.write_start[1]", "u_core.u_host_cdc.core_live_q", "u_core.u_host_cdc.host_start[1]", "u_core.u_mbist.running"]
reason = "rst_n, the synchronized resets and the live flags of the crossings reach only reset synchronizers in other domains; MBIST holds the functional domains in reset through them"

# The ring's request toggle and fields keep their values through a reset of
# the rclk domain alone, so rst_n alone clears them, through the clk domain's
# base synchronizer.
[[crossing]]
scheme = "other"
modes = ["func", "mbist"]
from = ["u_core.u_clkrst.u_base_sync.q"]
to = ["u_core.u_ring.creq_*"]
reason = "rst_n's release reaches the ring's request toggle and fields from the clk domain's base synchronizer, about two clk periods after rst_n rises, while the rclk domain's own synchronizer holds the ring in reset for at least one more rclk edge; the ring register is then clear and accepts nothing, so each of these registers takes its own reset value at that release and none can change"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously from TRST; it is released while TMS holds the TAP in Test-Logic-Reset, so no register changes on the release"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_cdc.queue_entry"]
reason = "request FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_cdc.rsp_data"]
reason = "read response word, held until the response toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.creq_op", "u_core.u_ring.creq_lpn", "u_core.u_ring.creq_data"]
reason = "ring command, held until the request toggle has crossed and the core has answered"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctrl.cack_data"]
reason = "ring answer, held until the answer toggle has crossed"

# scan chains and scan-out muxes, added by the flow after synthesis
[[inserted]]
hold = { "sg13g2_sdfrbpq_*/SCE" = 0, "scan_out_mux_*/S" = 0 }
stage = "layout"
reason = "the flow replaces every register but the TAP's with a scan flop and puts a test-mode mux in front of host_ad[15:8]; in functional use test_mode is 0, so the scan enable (test_mode and host_we_n) and the mux selects are 0"
