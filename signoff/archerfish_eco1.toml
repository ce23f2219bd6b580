include = "signoff/archerfish.limits.toml"
design = "design.json"
patience = 4

# Release 1.2 is release 1.1's final database with the functional ECO of
# eco/eco1.tcl, signed off from the patched copy of the checkout that make
# builds in build/eco1/src, whose build folder holds the ECO's results.
[files]
synth = "build/flow/results/ihp-sg13g2/archerfish/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/archerfish/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/archerfish/eco1/7_chip.gds"

# The ECO adds nine registers, moves the reset pin of 101, gives 51 the data
# input of the patched netlist, stitches the new registers into the scan
# chains and removes two clock buffers without load and the gates that the
# old data inputs left without load.
[frozen]
start = "build/flow/results/ihp-sg13g2/archerfish/eco1/6_start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  "u_core.u_host_cdc.u_core_live_sync.q*", "u_core.u_host_cdc.u_ready_sync.q*", "u_core.u_host_cdc.u_host_up_sync.q*",
  "u_core.u_freelist.u_read_live_sync.q*", "u_core.u_freelist.u_write_up_sync.q*",
  "u_core.u_host_cdc.host_up_delay*", "u_core.u_freelist.write_up_delay*",
  "u_core.u_host_cdc.host_up_settle[0]*", "u_core.u_freelist.write_up_settle[0]*",
  "u_core.u_ring.creq_*", "u_core.u_ctrl.cack_*", "u_core.u_ctrl.ring_op[0]*",
  "u_core.u_store.din_q[0][229]*", "u_core.u_store.wb_line[1][389]*", "u_core.u_store.din_q[1][232]*",
  "u_core.u_nand.wb_taken[6]*", "u_core.u_ctrl.u_wcb.entry_line[32]*", "u_core.u_ctrl.u_dir.lpn[26]*",
  "u_core.u_host_cdc.host_up_settle[1]*", "u_core.u_host_cdc.head_valid*", "u_core.u_ring.push_page[3]*",
  # cells that the sweep removed, written by eco/frozen_except.py from the
  # ECO's edit log of run r24: the two clock buffers without load and the
  # gates of the old data inputs of cack_data and ring_op[0]
  "clkbuf_1_0__f_core_clk", "_45449_", "_45453_", "_45457_", "_45461_", "_45465_",
  "_45470_", "_45474_", "_45479_", "_45483_", "_45488_", "_45492_",
  "_45496_", "_45500_", "_45505_", "_45509_", "_45520_", "_45524_",
  "_45528_", "_45534_", "_45538_", "_45543_", "_45547_", "_45552_",
  "_45556_", "_45560_", "_45565_", "_45575_", "_45579_", "_45583_",
  "_45587_", "_45595_", "_45632_", "_45649_", "_45665_", "_45690_",
  "_45707_", "_45723_", "_45739_", "_45755_", "_45769_", "_45783_",
  "_45797_", "_45813_", "_45831_", "_45846_", "_45863_", "_45879_",
  "_45991_", "_49130_", "clkbuf_0_core_clk", "_45428_", "_45448_", "_45451_",
  "_45452_", "_45455_", "_45456_", "_45459_", "_45460_", "_45463_",
  "_45464_", "_45467_", "_45469_", "_45472_", "_45473_", "_45476_",
  "_45478_", "_45481_", "_45482_", "_45485_", "_45487_", "_45490_",
  "_45491_", "_45494_", "_45495_", "_45498_", "_45499_", "_45502_",
  "_45504_", "_45507_", "_45508_", "_45516_", "_45519_", "_45521_",
  "_45523_", "_45525_", "_45527_", "_45531_", "_45533_", "_45536_",
  "_45537_", "_45540_", "_45542_", "_45545_", "_45546_", "_45549_",
  "_45551_", "_45554_", "_45555_", "_45558_", "_45559_", "_45562_",
  "_45564_", "_45573_", "_45574_", "_45577_", "_45578_", "_45581_",
  "_45582_", "_45585_", "_45586_", "_45592_", "_45594_", "_45629_",
  "_45631_", "_45646_", "_45648_", "_45662_", "_45664_", "_45687_",
  "_45704_", "_45706_", "_45721_", "_45736_", "_45738_", "_45752_",
  "_45754_", "_45766_", "_45768_", "_45780_", "_45782_", "_45794_",
  "_45796_", "_45810_", "_45812_", "_45828_", "_45830_", "_45844_",
  "_45860_", "_45862_", "_45878_", "_45990_", "_49128_", "_49129_",
  "fanout6413", "fanout12779", "_45628_", "_45645_", "_45661_", "_45684_",
  "_45685_", "_45686_", "_45703_", "_45708_", "_45718_", "_45719_",
  "_45720_", "_45735_", "_45751_", "_45765_", "_45779_", "_45793_",
  "_45809_", "_45827_", "_45841_", "_45842_", "_45843_", "_45859_",
  "_45872_", "_45873_", "_45876_", "_45877_", "fanout6686", "fanout6424",
  "fanout6423", "fanout6415", "fanout6414", "fanout6411", "fanout6410", "fanout12778",
  "_45625_", "_45627_", "_45643_", "_45644_", "_45659_", "_45660_",
  "_45674_", "_45683_", "_45701_", "_45702_", "_45712_", "_45717_",
  "_45733_", "_45734_", "_45749_", "_45750_", "_45759_", "_45764_",
  "_45773_", "_45778_", "_45787_", "_45792_", "_45807_", "_45808_",
  "_45824_", "_45826_", "_45835_", "_45840_", "_45857_", "_45858_",
  "_45867_", "_45871_", "_45875_", "fanout9190", "fanout6687", "fanout6425",
  "fanout6416", "fanout6412", "fanout12780", "_45588_", "_45614_", "_45624_",
  "_45636_", "_45642_", "_45653_", "_45658_", "_45668_", "_45669_",
  "_45673_", "_45678_", "_45680_", "_45682_", "_45695_", "_45700_",
  "_45709_", "_45711_", "_45714_", "_45715_", "_45716_", "_45727_",
  "_45732_", "_45743_", "_45748_", "_45756_", "_45758_", "_45761_",
  "_45762_", "_45763_", "_45770_", "_45772_", "_45775_", "_45776_",
  "_45777_", "_45784_", "_45786_", "_45789_", "_45790_", "_45791_",
  "_45801_", "_45806_", "_45818_", "_45823_", "_45832_", "_45833_",
  "_45834_", "_45837_", "_45838_", "_45839_", "_45851_", "_45856_",
  "_45865_", "_45866_", "_45868_", "_45870_", "fanout9189", "fanout6983",
  "fanout6982", "fanout6688", "fanout6684", "fanout6417", "_45603_", "_45613_",
  "_45619_", "_45622_", "_45623_", "_45633_", "_45635_", "_45638_",
  "_45639_", "_45641_", "_45650_", "_45652_", "_45655_", "_45656_",
  "_45657_", "_45677_", "_45692_", "_45693_", "_45694_", "_45697_",
  "_45698_", "_45699_", "_45710_", "_45713_", "_45724_", "_45726_",
  "_45729_", "_45730_", "_45731_", "_45740_", "_45742_", "_45745_",
  "_45746_", "_45747_", "_45757_", "_45760_", "_45771_", "_45774_",
  "_45785_", "_45788_", "_45798_", "_45800_", "_45803_", "_45804_",
  "_45805_", "_45815_", "_45816_", "_45817_", "_45820_", "_45821_",
  "_45822_", "_45836_", "_45848_", "_45849_", "_45850_", "_45853_",
  "_45854_", "_45855_", "_45869_", "fanout9191", "fanout6984", "fanout6689",
  "fanout6685", "fanout6418", "fanout12785", "fanout12783", "_45513_", "_45589_",
  "_45612_", "_45618_", "_45634_", "_45637_", "_45651_", "_45654_",
  "_45691_", "_45696_", "_45725_", "_45728_", "_45741_", "_45744_",
  "_45799_", "_45802_", "_45814_", "_45819_", "_45847_", "_45852_",
  "fanout10218", "fanout9523", "fanout9521", "fanout9520", "fanout9519", "fanout9518",
  "fanout9516", "fanout9515", "fanout6690", "fanout6419", "fanout12799", "fanout12798",
  "fanout12794", "fanout12793", "fanout12792", "fanout12790", "fanout12787", "_45435_",
  "_45512_", "_45671_", "fanout9522", "fanout9517", "wire6691", "fanout12795",
  "fanout12784", "_45443_", "_45601_", "fanout9524", "fanout6426", "_45597_",
  "_45600_", "fanout6427", "fanout12796", "fanout12788", "_45433_", "fanout12797",
  "fanout12789", "_45429_", "_45432_", "_45431_", "_45430_",
]
reason = "the patch's own registers: the second stages of u_core_live_sync, u_ready_sync, u_host_up_sync, u_read_live_sync and u_write_up_sync take the own domain's reset; the new delay registers in front of host_up_settle and write_up_settle, which then read them; the ring's request toggle and fields and the core's answer toggle and data take rst_n alone (creq_op[0], no longer merged with last_op[0], is a register of its own, and ring_op[0] reads it); the registers that follow the new ones in the scan chains (din_q[0][229] to push_page[3]) take their scan data from them; clkbuf_0_core_clk and clkbuf_1_0__f_core_clk drove nothing, and the removed gates drove only the old data inputs of cack_data and ring_op[0], whose cones the patched netlist's replace (the two syntheses fill the unused codes of the ring agent's one-hot state differently, so sign-off's equivalence needs the new cones)"

# Goals of the patch, on the frozen figures. The patch adds 9 registers,
# copies 26 gates of the patched netlist and puts the 101 moved reset pins
# behind 17 new buffers (53 cells in run r24); it removes the two clock
# buffers and the two gates left without load, and moves or resizes nothing.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["nand_rb_n"]
reason = "ready/busy levels of the dies, taken by a two-flop synchronizer on nclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_cdc.write_gray", "u_core.u_host_cdc.read_gray", "u_core.u_host_cdc.consumed_gray", "u_core.u_host_cdc.returned_gray", "u_core.u_host_cdc.write_bin[2]", "u_core.u_host_cdc.consumed_bin[2]", "u_core.u_host_cdc.returned_bin[2]", "u_core.u_host_cdc.read_bin[2]", "u_core.u_freelist.write_gray", "u_core.u_freelist.read_gray", "u_core.u_freelist.write_bin[8]"]
reason = "Gray-coded FIFO and credit pointers; the top bit of a binary count equals that of its Gray code, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_cdc.rsp_toggle", "u_core.u_ring.creq_toggle", "u_core.u_ctrl.cack_toggle", "u_core.u_tap.mbist_start"]
reason = "request and response toggles, each changed once for a transfer and held until the other side answers, and the MBIST start level"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done", "u_core.u_mbist.running", "u_core.u_mbist.g_wide[*].u_collar.fail", "u_core.u_mbist.u_collar_free.fail", "u_core.u_host_cdc.core_ready_q"]
to = ["u_core.u_tap.u_status_sync.sync_meta", "u_core.u_host_cdc.u_ready_sync.sync_meta"]
reason = "levels: the MBIST status read through the TAP, and core ready, each from a register of its own"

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
reason = "ring command, held until the request toggle has crossed and the core has answered; creq_op[0] is a register of its own since its reset differs from last_op[0]'s"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctrl.cack_data"]
reason = "ring answer, held until the answer toggle has crossed"

# scan chains and scan-out muxes, added by the flow after synthesis
[[inserted]]
hold = { "sg13g2_sdfrbpq_*/SCE" = 0, "scan_out_mux_*/S" = 0 }
stage = "layout"
reason = "the flow replaces every register but the TAP's with a scan flop and puts a test-mode mux in front of host_ad[15:8]; in functional use test_mode is 0, so the scan enable (test_mode and host_we_n) and the mux selects are 0"
