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

![routed layout, run r14](runs/route_r14.png)

The design is **signed off**. Run r14, one `make signoff` from a clean
checkout of commit a29334b (`runs/r13_closure.rst`), gave SIGNOFF PASS: the
flow from synthesis through clock tree, routing and the ECO stage to the chip
GDS with seal ring and fill, the hand-off views and the full `signoff` run,
all on one final database, with 28 checks passed and none failed.
The project's own checks (four-state reset, scan shift, clock checks,
TopMetal2 spacing, feed points and chain order) passed on the same database,
each bad-input twin failing. They were run by hand while the sign-off ran;
`make signoff` runs them after the sign-off, and that run had not ended when
this was written.

**Release 1.0 is commit a29334b**, signed off by run r14. The hand-off
views of that run (chip GDS with seal ring and fill, LEF abstract, Liberty
per corner, netlist with and without supply pins, SPEF per corner and the
SDC of each mode) are built by `make views` from its final database and
described in `doc/integration.rst`. `git checkout a29334b && make signoff`
rebuilds it. Two items stayed open outside its sign-off: its Liberty timing
models have no arcs for the bidirectional and NAND pins (those are timed
flat), and a `clk` reset that begins inside the setup and hold window of an
`hclk` edge can be seen differently by the host port's registers.

Release 1.1 is in progress and not yet signed off; until it is, release
1.0 above is the signed-off design. Its changes, each with its reason in
`doc/design_review.rst`, `runs/r15_flow_closure.rst` or
`runs/r18_read_capture.rst`: every MBIST collar keeps its own input, check and
expected-data registers, as the plan places them (RTL, commit 8f2f2a3); the
flow's wire capacitance follows sign-off's extraction layer by layer, and the
global route stage repairs again after its antenna repair, so that the flow
and not the ECO closes timing; a pin still over its antenna ratio after
detailed routing gets a buffer beside it; the tree stage moves the nclk mux
beside its OR gate, which takes 0.6 ns off the read strobe's latency; the
timing models carry arcs for all 58 signal pins with the derates in, held to
flat timing by `make model-check`; the scan chain listing of a build is
written into `build/` and compared with the committed one.

The first release candidate, commit 9c64ea3 (run r19,
`runs/r19_release_1_1.rst`), stopped in the ECO with a segmentation fault of
`repair_antennas`. The second, commit ac439a4, ran as run r21
(`runs/r21_release_1_1.rst`): one `make signoff` from a clean clone with an
empty `build/`, started at 11:37:53 UTC on 2026-12-27. It met the setup and
hold targets at the ECO's input, ended the ECO with no pin over a limit, and
exited with status 2 at 14:09:23 UTC in the views, where GNU make built the
model check's log by the wrong rule. The checkout was left unmodified.

The same clone, checked out at the rule's fix (13d10fc), ran `make signoff`
again from its kept stages and exited with status 2 at 16:40:46 UTC:
SIGNOFF FAIL with 27 checks passed and crossings failed (15 of 18), DRC with
no marker, LVS 27 of 27, setup +0.054 ns (slow, func and mbist), hold
+0.059 ns (fast), IR drop 0.64% at 1.25 times the MBIST power. Synthesis had
kept the host queue's merged write pointer bit as `write_bin[2]`, a name the
crossing list did not give. With it listed (b930e0e), `signoff run --only
crossings` on the same final database passes 18 of 18. Every own check passed
in that make, each bad twin failing, and the model check held all 131 arcs of
the 58 signal pins within 0.1 ps of flat timing at the slow, typical and fast
corners. That make also rewrote `runs/signoff.csv` through `--record`, which
left the checkout modified; `make signoff` now compares its figures with the
file instead (8408f2a). Release 1.1 still needs one clean `make signoff` of a
commit with these fixes.

| Target at the ECO's input | r14 (release 1.0) | r17 | r19 | r21 |
| --- | --- | --- | --- | --- |
| setup at the slow corner within 0.1 ns of zero, every mode | -0.993 ns | -0.151 ns (6 endpoints) | -0.321 ns (4 endpoints) | +0.026 ns |
| hold at the fast corner within 0.05 ns of zero | not read | +0.017 ns | +0.023 ns | +0.059 ns |
| no core pin over its slew, capacitance or fanout limit | 6 / 9 / 41 | 0 / 1 / 14 | 0 / 0 / 0 | 9 / 1 / 0 (one net) |

The electrical target is missed by one net in r21 and stands in
`signoff/pending` with its cause: the global route stage left a
`sg13g2_buf_1` on about 1 mm of wire, which its own estimate already read
over its limit and which its last `repair_design` left unchanged. The ECO's
first round sized it up. A trial of the stage sizing up such drivers
(run r22a) left two drivers at 0.30 pF of 0.30 pF at the ECO's input, and its
ECO stopped in round 2 with a segmentation fault of OpenROAD's setup repair,
a fault whose cause was not found. With the stage's 25% repair margin and the
step repeated until no driver changes (run r22b, now in
`flow/global_route_repair.tcl`), the same tree met every target at the ECO's
input: setup +0.100 ns, hold +0.054 ns, no core pin over a limit. No
`make signoff` has run that flow yet.

The RTL was frozen at commit 0a9c383 for release 1.0 and changed once since,
at 8f2f2a3 (the collar registers). An RTL change needs a reason from a
report, a review or a failing test. The frozen core is a square of
2,086.56 um (4,353,733 um2) at 52.5% utilization, 53% rounded to the
30.24 um grid of rows and sites, and the die is 2,812.32 um square
(7,909,144 um2).

## Targets and results

Figures are from run r14 (commit a29334b, RTL of 0a9c383). Timing is
sign-off's, with parasitics extracted from the routed wires, one corner at a
time.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| clk setup | 118 MHz (8.474 ns), 3% uncertainty, 5% OCV | +0.058 ns in func and mbist at the slow corner; +1.46 ns at typical | r14, sign-off |
| hclk, rclk, tck, nclk setup | 50, 25, 25 MHz, clk/3 | met at every corner | r14, sign-off |
| Hold | 50 ps, every corner | met in every mode and corner, +0.051 ns worst (fast) | r14, sign-off |
| Shift and capture | 25 MHz tester clocks | setup +1.20 ns and hold +0.051 ns worst | r14, sign-off |
| Port budgets | host, NAND, JTAG, ring | met in every mode (NAND input 5 to 12 ns) | r14, sign-off |
| Static IR drop | 2% at 1.25 times MBIST power | 0.47% at VDD (5.59 mV), 0.51% at VSS (6.10 mV); 0.64% at 1.25 times the MBIST power (the goal), ten feed points | r14, sign-off |
| DRC | clean | no marker (863 rules and density) | r14, sign-off |
| LVS | clean | 27 of 27 items | r14, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 37 of 37 items, every mode and corner | r14, sign-off |
| Clock-pin slew | 150 ps at typical | 72 ps worst (7,592 pins) | r14, sign-off |
| Clock-domain crossings | every crossing listed with its scheme | 18 of 18 items | r14, sign-off |
| BIST on the final netlist | every macro passing through the TAP | passes (gatesim 16 of 16) | r14, sign-off |
| CLK insertion delay | at most 3.5 ns | 3.41 ns (slow), the read capture registers latest | r14, `make clock-checks` |
| Skew per domain | at most 0.7 ns, every sink's active edge | clk 0.507, hclk 0.601, rclk 0.285, tck 0.553, `nclk` 0.010 ns at the slow corner in the worst mode; smaller at typical and fast | r14, `make clock-checks` |
| Hold buffers | under 8% of cell area | 3.08% (1,814 cells) | r14, `make clock-checks` |
| Strobe pulses | 12 ns low, 10 ns high at both pads | 12.47 ns low, 10.42 ns high at worst (slow, 47%/53% duty) | r14, `make clock-checks` |
| Core utilization | 53%, square | 52.73% of the core for netlist cells and macros | r14, `make clock-checks` |
| Global route | no overflow | 0, after 12 extra iterations | r14 |
| Detailed route | no violation | 0 after 14 iterations, also after each ECO reroute | r14 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | met (own check and sign-off DRC) | r14, `make check-tm2` |
| Core supply straps | every core supply pad on its own strap | ten straps, ten feed points | r14, `make power-sources` |
| Scan | eight chains within one flop, shifting on the final netlist | 938 registers each, 3 lockups; all chains shift at 25 MHz on the final netlist | r14, `make scan-shift` |
| Read hit | at most 8 hclk | 7 hclk worst in the workload | r14, sign-off bench |
| Page fill or write-back | about 6,200 clk, at most 6,250 | 6,236 worst in the workload | r14, sign-off bench |
| MBIST | under 6,000 cycles, every macro through the TAP | 5,296 clk cycles from start to done as the bench counts them; all eleven pass on RTL and on the final netlist | r14, sign-off bench |
| Placed cells | about 29,000 | 42,924 synthesized; 961,013 um2 of standard cells placed with the flow's buffers | r14 |
| Coverage, mutants | 90% lines and branches | 98.95% and 97.78%; mutants 28 of 30 (survivors dirty_set_q[3] and running, each reasoned in `tb/README.rst`) and 20 of 20 | r14, sign-off |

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

which runs the lock, design and bench checks of `signoff` on the RTL (eight
bench runs) and the four-state reset check, and shows that check failing on a
chip that is never reset. `.ci/run` calls it beside the flow through global
placement with the early sign-off of every mode on the placed database and the
floorplan and scan check (and that check on a spoiled floorplan), then runs
the mutants beside the coverage.

| Target | What it does |
| --- | --- |
| `make test` | lock, design and bench; four-state reset check |
| `make mutants`, `make coverage` | the bench's mutant score and coverage |
| `make model` | the Murphi models of the protocol and the lookup pipeline (outside CI) |
| `make synth floorplan place cts grt route eco final` | the flow stages, into `build/flow` |
| `make chip-gds` | seal ring and fill on the routed GDS (`7_chip.gds`) |
| `make signoff` | the flow to the chip GDS, the full `signoff` run and the project's own checks |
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
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, records and pictures |
