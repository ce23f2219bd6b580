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

![routed layout, run r7](runs/route_r7.png)

The design is **not signed off**. The last full sign-off is run r7, one
`make signoff` from a clean checkout of commit d443530
(`runs/r7_closure.rst`): the flow from synthesis through clock tree, routing
and the ECO stage to the chip GDS with seal ring and fill, the hand-off
views, the full `signoff` run and the project's own checks, all on one final
database. It gave SIGNOFF FAIL with 24 checks passed and drc, slack, clocks
and electrical failed. The DRC misses are all at the core supply straps (too
wide without a slit, and their cuts too close to the grid's at the ring).
Setup at the slow corner missed by 0.126 ns on 11 fill-line endpoints in func
and mbist. At the slow corner 7 slew and 8 capacitance pins are over their
limits, and four BIST byte-mask inputs of bank 1 are over at the typical and
fast corners. Two register clock pins see 247 ps of clock slew at the typical
corner against 150. LVS, IR drop, antenna, crossings, equivalence, the
gate-level MBIST through the TAP and every hold check passed. The misses, each
with its cause, are in `signoff/pending`.

Since r7 the fill-line ones select and the read response's word select are
registered per segment (RTL of bc13724), the host port keeps a write chunk
whose push the crossing refuses at a `clk` reset alone (0a9c383, the bench's
`alone` run now in the sign-off list), the supply straps are drawn as
strips, the tree stage gives far registers their own clock buffer and hangs
the `nclk` registers' test clock at the `clk` median, and the ECO sizes or
buffers every slew and capacitance driver on the extracted wires. On the
routed database of run r7c the new ECO left no core slew or capacitance pin
at the slow corner and 0.021 ns of setup on one endpoint, on its own timing
(run r7d). No full run has passed global and detailed routing with the new
RTL yet: run r8 (8b70740) stopped in detailed routing near 250 shorts over
bank 7 without the upper layers' global-route derate, and run r9 (cb02a1f,
8% derate) stopped at global route with 6,654 overflow, most of it on
TopMetal2, from congestion at the west entrance of the channel between banks
6 and 7 (`runs/r8_closure.rst`). With signals kept off TopMetal2 since
31449b8, r9's placement routed with no overflow and no detailed-route
violation, and run r10's own placement routed globally with no overflow; a
full run with that setting is the next step.

The RTL is frozen at commit 0a9c383. An RTL change needs a reason from a
report, a review or a failing test. The frozen core is a square of
2,086.56 um (4,353,733 um2) at 52.5% utilization, 53% rounded to the
30.24 um grid of rows and sites, and the die is 2,812.32 um square
(7,909,144 um2).

## Targets and results

Figures are from run r7 (commit d443530, RTL of 0a8c9b6) unless the row
says otherwise; the RTL has changed since (bc13724, 0a9c383). Timing is sign-off's, with parasitics extracted from the
routed wires, one corner at a time.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| clk setup | 118 MHz (8.474 ns), 3% uncertainty, 5% OCV | -0.126 ns in func and mbist at the slow corner (11 endpoints, fill line); met at typical and fast | r7, sign-off |
| hclk, rclk, tck, nclk setup | 50, 25, 25 MHz, clk/3 | met at every corner | r7, sign-off |
| Hold | 50 ps, every corner | met in every mode and corner | r7, sign-off |
| Shift and capture | 25 MHz tester clocks | setup and hold met at every corner | r7, sign-off |
| Port budgets | host, NAND, JTAG, ring | met in every mode (NAND input 5 to 12 ns) | r7, sign-off |
| Static IR drop | 2% at 1.25 times MBIST power | 0.43% at VDD (5.20 mV), 0.42% at VSS (5.02 mV); 0.54% at 1.25 times the MBIST power (the goal), ten feed points | r7, sign-off |
| DRC | clean | 4 rules fail, all at the new pad straps: Slt.c.TM1 (2) and Slt.c.TM2 (8), straps wider than 30 um without a slit; TV2.a (50) and TV2.b (339), where the straps' cuts meet the grid's cuts at the ring; every other rule passes | r7, sign-off |
| LVS | clean | 27 of 27 items | r7, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | slow corner: 7 slew and 8 capacitance pins over (worst 2.99 ns of 2.51, 351 fF of 300); typical and fast: 4 BIST byte-mask pins of bank 1 (tie cells placed far); run r7c, with tie cells beside their pins, passed every typical and fast item and left 5 slew and 2 capacitance pins at the slow corner | r7 and r7c, sign-off |
| Clock-pin slew | 150 ps at typical | 247 ps at two read-capture registers (2 of 7,482 pins) | r7, sign-off |
| BIST on the final netlist | every macro passing through the TAP | passes (gatesim 14 of 14) | r7, sign-off |
| CLK insertion delay | at most 3.5 ns | 3.30 ns (slow), 2.21 ns (fast), the read capture registers latest | r7, `make clock-checks` |
| Skew per domain | at most 0.7 ns, every sink's active edge | func and mbist: clk 0.511, hclk 0.493, rclk 0.177, tck 0.554 ns at the slow corner, within 0.7 at every corner; shift and capture: clk 0.923 ns at the slow corner (0.671 typical, 0.528 fast), the 21 nclk registers early through the test clock mux | r7, `make clock-checks` |
| Hold buffers | under 8% of cell area | 3.09% (1,801 cells) | r7, `make clock-checks` |
| Strobe pulses | 12 ns low, 10 ns high at both pads | 12.56 ns low, 10.40 ns high at worst (slow, 47%/53% duty) | r7, `make clock-checks` |
| Core utilization | 53%, square | 52.57% of the core for netlist cells and macros | r7, `make clock-checks` |
| Global route | no overflow | 0 | r7 |
| Detailed route | no violation | 0, also after each ECO reroute | r7 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | met (own check); the straps break the slit rule, see DRC | r7, `make check-tm2` |
| Core supply straps | every core supply pad on its own strap | ten straps, ten feed points | r7, `make power-sources` |
| Scan | eight chains within one flop, shifting on the final netlist | 924 to 925 registers, 3 lockups; all chains shift at 25 MHz on the final netlist | r7, `make scan-shift` |
| Read hit | at most 8 hclk | 7 hclk worst in the workload | r7, sign-off bench |
| Page fill or write-back | about 6,200 clk, at most 6,250 | 6,236 worst in the workload | r7, sign-off bench |
| MBIST | under 6,000 cycles, every macro through the TAP | 5,129 clk cycles from start to done; all eleven pass on RTL and on the final netlist | r7 |
| Placed cells | about 29,000 | 42,649 synthesized; 952,613 um2 of standard cells placed with the flow's buffers | r7 |
| Coverage, mutants | 90% lines and branches | 98.95% and 97.78%; mutants 28 of 30 (survivors dirty_set_q[3] and running, each reasoned in `tb/README.rst`) and 20 of 20 | CI on a clean clone of 0a9c383 |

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
