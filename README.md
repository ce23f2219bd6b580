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

![routed layout, run r6](runs/route_r6.png)

The design is **not signed off**. Run r6 took the whole chip through clock
tree, routing, one ECO round, seal ring and fill to a GDS, and the full
sign-off ran on it (SIGNOFF FAIL, 24 checks passed, `runs/r6_eco_signoff.rst`).
Every rule of the kit's DRC decks passed, as did LVS, IR drop, antenna,
crossings, equivalence, the gate-level MBIST through the TAP and every hold
check. Sign-off failed on setup at the write-back line registers (-0.88 ns at
the slow corner), on slow edges and heavy flop outputs in the store and the
bidirectional pads' bond pins (electrical), on the NAND read capture
registers' clock 0.69 ns after the mean (clocks), and on the pending NAND
input minimum (sdc). The DRC check itself read FAIL only because ten pending
rows of r5 had nothing left under them. The ECO stage now makes two rounds;
on the same routed database (run r6b) sign-off's slack check then passed
every item, with +0.028 ns of setup at the slow corner and +0.038 ns of hold
at the fast one, and LVS, IR drop and the gate-level MBIST passed there too
(DRC was not run on r6b). The misses are listed in `signoff/pending`, and
`runs/signoff.csv` holds the figures of the full run.

The RTL is frozen at commit 20d2d4a. From there on an RTL change needs a
reason from a report, a review or a failing test. The frozen core is a
square of 2,086.56 um (4,353,733 um2) at 52.5% utilization, 53% rounded to
the 30.24 um grid of rows and sites, and the die is 2,812.32 um square
(7,909,144 um2).

## Targets and results

Figures are from run r6 (flow of commit 36ccbfc with one ECO round, RTL of
20d2d4a) unless the row says otherwise. Timing is sign-off's, with parasitics
extracted from the routed wires, one corner at a time.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| clk setup | 118 MHz (8.474 ns), 3% uncertainty, 5% OCV | -0.878 ns in func and mbist at the slow corner (108 endpoints, write-back line select); +0.028 ns after the second ECO round (r6b, sign-off's slack check) | r6, sign-off |
| hclk, rclk, tck, nclk setup | 50, 25, 25 MHz, clk/3 | met at every corner | r6, sign-off |
| NAND read capture | tREA 20 ns and 2 ns of board, capture 3.5 clk after the strobe | +0.39 ns setup (slow), +0.41 ns hold (fast) | r6, sign-off |
| Hold | 50 ps, every corner | met in every mode; worst +0.008 ns (fast, SRAM input) | r6, sign-off |
| Shift and capture | 25 MHz tester clocks | setup and hold met at every corner | r6, sign-off |
| Static IR drop | 2% at 1.25 times MBIST power | 0.77% at 1.25 times the MBIST power of 164 mW (the goal); 0.61% at VDD and 0.62% at VSS in the ir check | r6, sign-off |
| DRC | clean | every rule passes; 897 bond-pad markers inside the kit's pad cells not counted | r6, sign-off |
| LVS | clean | 27 of 27 items | r6, sign-off |
| BIST on the final netlist | every macro passing through the TAP | passes (gatesim 14 of 14) | r6, sign-off |
| CLK insertion delay | at most 3.5 ns | 3.37 ns (slow), 2.28 (typical), 1.68 (fast) | r6, `make clock-checks` |
| Skew per domain | at most 0.7 ns, macro pins included | clk 1.24, hclk 0.95, rclk 0.82, tck 0.75 ns at the slow corner; open | r6, `make clock-checks` |
| Hold buffers | under 8% of cell area | 2.87% (1,639 cells) | r6, `make clock-checks` |
| Strobe pulses | 12 ns low, 10 ns high at both pads | 12.52 ns low, 10.46 ns high at worst (slow, 47%/53% duty) | r6, `make clock-checks` |
| Core utilization | 53%, square | 52.55% of the core for cells and macros (58.1% with the flow's buffers) | r6, `make clock-checks` |
| Global route | no overflow | 0 | r6 |
| Detailed route | no violation | 0, no antenna violation, also after the ECO | r6 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | met | r6, `make check-tm2` |
| Scan | eight chains within one flop, shifting on the final netlist | 920 to 921 registers, 3 lockups; all chains shift at 25 MHz | r6, `make scan-shift` |
| Read hit | at most 8 hclk | 7 hclk worst in the workload | bench at 20d2d4a |
| Page fill or write-back | about 6,200 clk, at most 6,250 | 6,236 worst in the workload | bench at 20d2d4a |
| MBIST | under 6,000 cycles, every macro through the TAP | 5,296 cycles; all eleven pass on RTL and on the synthesized and placed netlists | bench at 20d2d4a |
| Placed cells | about 29,000 | 33,215 netlist cells without ties and buffers; 42,976 synthesized | r5 |
| Coverage, mutants | 90% lines and branches | 98.9% and 97.6%; mutants 27 of 30 and 20 of 20 | bench of 41f3f9b |

The runs and their records are in `runs/`. Open items stand in
`signoff/pending` and `tb/pending`.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the design off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`), and
rumur from Debian for the protocol models.

## Use

The test command is

    make test

which runs the lock, design and bench checks of `signoff` on the RTL (seven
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
