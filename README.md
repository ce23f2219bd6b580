# Archerfish-NFC

Archerfish-NFC is a byte-addressable NAND front-cache controller. It shows a host
an 8 MiB window on a 50 MHz PSRAM-style bus and keeps sixteen 2 KB page frames in
eight 512x64 SRAM banks in front of two SLC NAND dies on an 8-bit ONFI bus. Pages
are filled on a miss, with buffered host bytes merged into each line as it
lands, and victims are programmed out of place to pages from a free list that a
host driver fills through a daisy-chained register ring. The chip is built on
IHP SG13G2 with 74 pads and eleven SRAM macros, runs its core at 118 MHz, and has
full scan in eight chains, March C- memory BIST on every macro and an IEEE 1149.1
TAP.

![routed layout, runs r25 and r26](runs/route_r25.png)

**Release 1.2 is laid out and not signed off: SIGNOFF OPEN, with two
targets missed.** It is release 1.1's RTL
with two sets of changes, each with its failing case in
`doc/design_review.rst`: the live and ready synchronizers of the host port
and the free list take the other domain's reset in their first stage only,
with the ring's request and the core's answer kept through a reset of their
own domain (findings 30 to 37); and the repairs of findings 38 to 45: a
write-back's map update no longer lost to a fill's map read, NAND init
ended only once the die is ready after SET FEATURES, a chip enable that
rises before every operation's select period, a map restored accepted
before an MBIST hold no longer opening the host port, MBIST done raised
after the fail flags have reached the TAP, `jtag_tdo` timed against the
rising `tck` edge, the scan enable timed in the capture mode, and the skew
given over every sink. The tree stage now removes clock buffers that drive
nothing. The RTL and bench changes are patches in `eco/` over the frozen
release 1.1 sources, which `make` applies to a copy of the checkout in
`build/rel12/src`, where the whole flow runs from synthesis
(`eco/release12.mk`); its sign-off configuration is
`signoff/archerfish_rel12.toml`, with the same locked limits.

Run r26 (`runs/r26_release_1_2.rst`) is `make signoff` of commit 06c956e
from a clean clone, started at 04:26:17 UTC on 2026-12-29. Its layout is
byte for byte that of development run r25 (`runs/r25_release_1_2.rst`).
The sign-off ended SIGNOFF OPEN with 28 checks passed and only slack open,
and the project's own checks passed but for the clock report. Two targets
are missed and stand in `signoff/pending`: `jtag_tdo` against the rising
edge (-3.655 ns at the slow corner; a rising-edge receiver reads it at up to
10.8 MHz, and at 25 MHz the tester strobes it on the falling edge), and the
`clk` skew over every sink (0.937 ns, 0.568 ns without the ten registers
clocked apart on purpose), which fails `make clock-checks`. The scan
enable is met in the capture mode with the tester's stopped-clock protocol.
Only SIGNOFF PASS signs a design off, so release 1.1 stays the signed-off
design. Run r28 (`runs/r28_release_1_2.rst`) is `make signoff` of commit
37f57f5 from a clean clone, with r26's flow. It gave the same layout (same
SHA-1 of the final database and netlist) and the same verdict and figures:
SIGNOFF OPEN with 28 checks passed and only slack open on `jtag_tdo`, and
the own checks passed but for the clock report's every-sink skew.

Two layouts tried for the skew over every sink have no sign-off. Run r27
(`runs/r27_release_1_2.rst`, commit 68ce207) placed the NAND read capture
registers beside their pads and clocked `fall_phase` one tree level up. It
met the skew at global route (0.648 ns), but the flow's ECO stopped twice
in OpenROAD's setup repair with a segmentation fault. Trial r29
(`runs/r29_release_1_2_eco_trial.rst`, commit 1a7300f) moved the
registers by ECO on r26's routed database and found the cause of that
crash. The skew over every sink was 0.865 ns after its first clock pass,
because the clock branch to the pads slowed the part of the tree below
the nets that it hung on. The flow is
r26's again at 7894ca8.

**Release 1.1 is commit 4072076**, signed off by run r23
(`runs/r23_release_1_1.rst`, SIGNOFF PASS with 29 checks and every own
check). **Release 1.0 is commit a29334b**, signed off by run r14
(`runs/r13_closure.rst`). `git checkout COMMIT && make signoff` rebuilds
either. Release 1.2 was first tried as a functional ECO on release 1.1's
database (run r24, `runs/r24_release_1_2_trial.rst`), which did not
converge. Its scripts (`eco/eco1.tcl`, `eco/eco1.mk`, `eco/netlist_diff.py`,
`eco/frozen_except.py`, `eco/sync_slack.tcl`, `eco/scan_chains.txt` and
`signoff/archerfish_eco1.toml`) stay in the tree, outside the build and CI,
and run at commit 36e48b2 (`make eco1`).

A reset-domain crossing check of the final netlist (`scripts/check_rdc.py`
with the reasons in `scripts/rdc_reasons.toml`) lists every register whose
data input depends on a register that another reset clears. `make signoff`
runs it on release 1.2's final netlist, where it must pass, and on release
1.1's synthesized netlist, where it must fail (951 registers without a
reason).

The RTL was frozen at commit 0a9c383 for release 1.0 and changed since only
at 8f2f2a3 (the collar registers) and by the patches of release 1.2. An RTL
change needs a reason from a report, a review or a failing test. The frozen
core is a square of 2,086.56 um (4,353,733 um2) at 52.5% utilization, 53%
rounded to the 30.24 um grid of rows and sites, and the die is 2,812.32 um
square (7,909,144 um2).

## Targets and results

Figures are from run r26 (`make signoff` of release 1.2 at 06c956e from a
clean clone, SIGNOFF OPEN; its layout equals r25's) where the source names
it, and otherwise from run r23 (release 1.1, commit 4072076, signed off).
Timing is sign-off's, with parasitics extracted from the routed wires, one
corner at a time.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| clk setup | 118 MHz (8.474 ns), 3% uncertainty, 5% OCV | +0.079 ns in func and mbist at the slow corner (bank 0 read capture) | r26, sign-off |
| hclk, rclk, tck, nclk setup | 50, 25, 25 MHz, clk/3 | met at every corner, `jtag_tdo` aside (JTAG row) | r26, sign-off |
| Hold | 50 ps, every corner | met in every mode and corner, +0.058 ns worst (fast) | r26, sign-off |
| Shift and capture | 25 MHz tester clocks | met in shift and capture at every corner, `jtag_tdo` aside; capture setup +1.539 ns worst (slow, `nand_dq` into the read capture byte); hold +0.058 ns | r26, sign-off |
| Port budgets | host, NAND, JTAG, ring | met in every mode, `jtag_tdo` aside | r26, sign-off |
| JTAG output | 40% of the `tck` period, against the rising edge at which an IEEE 1149.1 receiver samples `jtag_tdo` | **missed**: -3.655 ns at the slow corner and -1.199 ns at typical in every mode, met at fast; a rising-edge receiver reads it at up to 10.8 MHz (slow) and 17.5 MHz (typical); at 25 MHz the tester strobes it on the falling edge, with 16 ns to spare | r26, sign-off; pending |
| Scan enable | `host_we_n` timed with the tester's budget, setup to the capture edge and hold after the shift edge | met in the capture mode at every corner, with the stopped-clock protocol of the test note: setup to the nine falling-edge scan registers at the capture pulse's falling edge and hold at the pulse before (a multicycle path, asserted by the scan shift simulation, which fails a run that changes the enable with the clocks running) | r26, sign-off; `make scan-shift` |
| Reset-domain crossings | every register behind another reset with a written reason | RDC PASS, 75,574 crossings (fails on release 1.1's netlist) | r26, `make check-rdc` |
| Clock-domain crossings | every crossing listed with its scheme | 20 of 20 items | r26, sign-off |
| CLK insertion delay | at most 3.5 ns | 3.040 ns (slow), the NAND read capture registers latest | r26, `make clock-checks` |
| Skew per domain | at most 0.7 ns over every sink | **missed for clk**: 0.937 ns over every sink, 0.568 ns without the ten registers clocked apart on purpose; hclk 0.395, rclk 0.218, tck 0.386, `nclk` 0.162 ns (slow) | r26, `make clock-checks`; pending |
| Hold buffers | under 8% of cell area | 3.38% (2,033 cells) | r26, `make clock-checks` |
| Global route | no overflow | 0 | r26 |
| Detailed route | no violation | 0, also after each ECO reroute | r26 |
| Slew, capacitance, fanout | Liberty and SDC limits | 37 of 37 items, every mode and corner | r26, sign-off |
| Scan | eight chains within one flop, shifting on the final netlist | 960 or 959 registers each, 3 lockup latches; all chains shift at 25 MHz on the final netlist (2,432 shift clocks), and one capture pulse follows the scan enable protocol | r26, `make scan-shift` |
| Read hit | at most 8 hclk | 7 hclk worst in the workload | r26, sign-off bench |
| Page fill or write-back | about 6,200 clk, at most 6,250 | 6,236 worst in the workload | r26, sign-off bench |
| MBIST | under 6,000 cycles, every macro through the TAP | done 5,133 clk cycles after the start bit by design, 5,296 as the bench's polling counts them; all eleven pass on RTL | r26, sign-off bench |
| Coverage, mutants | 90% lines and branches | 98.97% and 98.25%; mutants 27 of 30 (survivors in `tb/README.rst`) and 20 of 20 | r26, sign-off |
| Static IR drop | 2% at 1.25 times MBIST power | 0.51% (6.11 mV) at the MBIST power, 0.64% at 1.25 times it (the goal), ten feed points | r26, sign-off |
| DRC | clean | 0 violations (3 of 3 items, 6,718 s) | r26, sign-off |
| LVS | clean | 27 of 27 items | r26, sign-off |
| Clock-pin slew | 150 ps at typical | 81.4 ps worst | r26, sign-off |
| BIST on the final netlist | every macro passing through the TAP | passes (gatesim 22 of 22) | r26, sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | met, every spoiled twin judged right | r26, `make check-tm2` |
| Power grid | Metal5 and both top metals | Metal1 rails, TopMetal1 and TopMetal2 straps and ring, Metal5 straps over the unturned macros | `flow/pdn.tcl` |
| Core supply straps | every core supply pad on its own strap | ten straps, ten feed points, equal to the configuration's | r26, `make power-sources` |
| Timing models | an arc for every signal pin, equal to flat timing | 131 arcs on 58 of 58 pins, within 0.005 ns at every corner | r26, `make model-check` |
| Placed cells | about 29,000 | 977,671 um2 of standard cells placed with the flow's buffers | r26 |

The runs and their records are in `runs/`. Open items stand in
`signoff/pending`, and the bench's findings in `tb/README.rst`.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the design off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`), and
rumur from Debian for the protocol models.

## Use

The test command is

    make test

which runs the lock, design and bench checks of `signoff` on release 1.1's
RTL with the locked bench and the four-state reset check, and shows that
check failing on a chip that is never reset. `.ci/run` calls it beside
release 1.2's checks on its patched copy: the lock, design and bench checks
(eleven bench runs), the flow through global placement with the early
sign-off of every mode on the placed database and the floorplan and scan
check (and that check on a spoiled floorplan), then the mutants beside the
coverage.

| Target | What it does |
| --- | --- |
| `make test` | lock, design and bench; four-state reset check |
| `make mutants`, `make coverage` | the bench's mutant score and coverage |
| `make model` | the Murphi models of the protocol and the lookup pipeline (outside CI) |
| `make synth floorplan place cts grt route eco final` | the flow stages, into `build/flow` |
| `make chip-gds` | seal ring and fill on the routed GDS (`7_chip.gds`) |
| `make signoff` | release 1.2 in its patched copy: the flow to the chip GDS, the views, the full `signoff` run and the project's own checks, and the reset-domain crossing check of both releases |
| `make rel12-src`, `make rel12-bench`, `make rel12-place` | the patched copy (`build/rel12/src`), its lock, design and bench checks, its flow to placement |
| `make scan-shift`, `make clock-checks`, `make check-tm2`, `make power-sources` | the project's own checks on the final layout, each with a `-bad` twin that must fail |
| `make views` | the hand-off views of the final database, read back, with the timing models held to flat timing (`make model-check`, and `make model-check-bad`, which must fail) |
| `make chain-order` | the scan chains traced in the final database, listed in `build/views/` and compared with `doc/scan_chains.txt` |
| `make -f flow/flow.mk paths PATHS_STAGE=4_cts` | the worst setup and hold paths of a stage with the features that sort them by cause |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, chains and layers |

`build/` is a link to a folder under `/var/cache` on the development machine
and is never committed; a clean checkout makes its own.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `archerfish_chip` is the top with the pads |
| `tb/`, `model/` | top-level bench, reference model, Murphi models |
| `tests/cases/` | scenarios from the protocol models' counterexamples |
| `constraints/` | one SDC per mode (func, shift, capture, mbist) |
| `flow/` | ORFS configuration and the project's floorplan, pad, grid and scan scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks |
| `eco/` | release 1.2: the RTL and bench patches and the make rules of its copy; the scripts of the ECO tried in run r24 |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, records and pictures |
