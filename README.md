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

![routed layout, run r23](runs/route_r23.png)

The design is **signed off**. **Release 1.1 is commit 4072076**, signed off
by run r23 (`runs/r23_release_1_1.rst`): one `make signoff` from a clean
clone with an empty `build/`, started at 18:26:13 UTC on 2026-12-27, which
built the flow from synthesis through the ECO to the chip GDS with seal ring
and fill, built and read back the hand-off views, ran the full `signoff` and
then the project's own checks, and exited with status 0 at 22:11:57 UTC,
leaving the checkout unmodified. Its verdict was SIGNOFF PASS with 29 checks
passed and none failed, and every own check passed in the same make, each
bad-input twin failing. The hand-off views (chip GDS with seal ring and
fill, LEF abstract, Liberty per corner, netlist with and without supply
pins, SPEF per corner and the SDC of each mode) are built by `make views`
from the final database and described in `doc/integration.rst`.

**Release 1.0 is commit a29334b**, signed off by run r14
(`runs/r13_closure.rst`) with 28 checks passed, and `git checkout a29334b &&
make signoff` rebuilds it. Its timing models had no arcs for the
bidirectional and NAND pins, and its flow left setup at -0.993 ns at the
ECO's input, which the ECO mended.

Release 1.1 keeps the function and the bench of release 1.0 and changes the
following, each with its reason in `doc/design_review.rst`,
`runs/r15_flow_closure.rst`, `runs/r18_read_capture.rst` or
`runs/r21_release_1_1.rst`: every MBIST collar keeps its own input, check and
expected-data registers, as the plan places them (RTL, commit 8f2f2a3); the
flow's wire capacitance follows sign-off's extraction layer by layer, and the
global route stage repairs again after its antenna repair and sizes up the
drivers of pins over or near their slew and capacitance limits, so that the
flow and not the ECO closes timing; a pin still over its antenna ratio after
detailed routing gets a buffer beside it; the tree stage moves the nclk mux
beside its OR gate, which takes 0.6 ns off the read strobe's latency; the
timing models carry arcs for all 58 signal pins with the derates in, held to
flat timing by `make model-check`; the scan chain listing of a build is
written into `build/` and compared with the committed one; `make signoff`
compares its figures with `runs/signoff.csv` instead of rewriting it. Two
earlier candidates did not sign off: 9c64ea3 (run r19) stopped in the ECO,
and ac439a4 (run r21) stopped in the views and, continued, failed the
crossing list on a renamed register bit.

| Target at the ECO's input | r14 (release 1.0) | r21 | r23 (release 1.1) |
| --- | --- | --- | --- |
| setup at the slow corner within 0.1 ns of zero, every mode | -0.993 ns (27 endpoints) | +0.026 ns | +0.100 ns |
| hold at the fast corner within 0.05 ns of zero | not read | +0.059 ns | +0.054 ns |
| no core pin over its slew, capacitance or fanout limit | 6 / 9 / 41 | 9 / 1 / 0 | 0 / 0 / 0 |

From that input the ECO of r23 moved three `clk` leaf buffers up the tree,
and its first round resized one cell and added two buffers and one hold
buffer; its second and third rounds and its electrical step changed nothing.
The timing models of r23's final database held all 131 arcs of the 58 signal
pins within 0.1 ps of flat timing at the slow, typical and fast corners, and
both spoiled models failed the check.

Two items stay open, in `signoff/pending`. A `clk` reset that begins inside
the setup and hold window of an `hclk` edge can be seen differently by the
host port's registers (`tb/README.rst`, Findings). And two `sg13g2_buf_16`
of the clock tree drive no register or macro in r23's final database,
against the rule that every cell serves the function: the tree stage's macro
clock step moves the one macro sink of the `core_clk` tree to a register
leaf's parent and leaves that tree's buffers, which the `clk` trunk still
reaches, without load. Removing them needs a new run from the tree stage.

**Release 1.2 is in progress and not signed off.** It is a functional ECO
on release 1.1's final database that closes both items: the live and ready
synchronizers of the host port and the free list take the other domain's
reset in their first stage only, the `clk` side of both crossings waits six
cycles instead of two before it takes part, the ring's request and the
core's answer keep their values through a reset of their own domain alone,
and the two clock buffers without load are removed (`doc/design_review.rst`,
findings 30 to 37; Archerfish-NFC interface, section One domain alone). The
frozen design's RTL, bench and flow scripts are unchanged, so `make` still
rebuilds release 1.1's database. The RTL and bench changes are patches in
`eco/`, which `make` applies to a copy of the checkout in `build/eco1/src`.
There `eco/netlist_diff.py` compares release 1.1's and the patched RTL's
synthesized netlists register by register, and `eco/eco1.tcl` adds the new
registers and the copied logic to release 1.1's final database, moves the
changed reset pins, sweeps the gates left without load, stitches the new
registers into the scan chains, places, routes and repairs the change. Its
sign-off configuration is `signoff/archerfish_eco1.toml`, with the same
locked limits and a `[frozen]` table that starts at release 1.1's database.
A reset-domain crossing check of the final netlist (`scripts/check_rdc.py`
with the reasons in `scripts/rdc_reasons.toml`, run on both releases' final
netlists by `make eco1-own-checks`) lists every register whose data input
depends on a register that another reset clears. It fails on release 1.1's
final netlist (run r23) at 951 registers and passes on the patched RTL's
synthesized netlist and on run r24's first final netlist. In trial run r24
(`runs/r24_release_1_2_trial.rst`, ECO scripts of commits 4089282 to
84d8424 on run r23's database) the ECO built its change, routed it and
repaired it once (setup -0.358 ns left at the fill paths, hold +0.053 ns);
the second repair round stopped in OpenROAD's global router in each of the
three ways tried, so release 1.2 has no final database yet (pending row
`eco1_repair`). A timed simulation of release 1.1's final netlist (run r23)
with its SDF showed the hazard at
both corners: resets stepped in 0.25 ns across a port edge half-wrote a
write chunk and left the host port without write credit.

The RTL was frozen at commit 0a9c383 for release 1.0 and changed once since,
at 8f2f2a3 (the collar registers). An RTL change needs a reason from a
report, a review or a failing test. The frozen core is a square of
2,086.56 um (4,353,733 um2) at 52.5% utilization, 53% rounded to the
30.24 um grid of rows and sites, and the die is 2,812.32 um square
(7,909,144 um2).

## Targets and results

Figures are from run r23 (commit 4072076, RTL of 8f2f2a3). Timing is
sign-off's, with parasitics extracted from the routed wires, one corner at a
time.

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| clk setup | 118 MHz (8.474 ns), 3% uncertainty, 5% OCV | +0.100 ns in func and mbist at the slow corner (bank 1 read capture); +2.36 ns at typical | r23, sign-off |
| hclk, rclk, tck, nclk setup | 50, 25, 25 MHz, clk/3 | met at every corner | r23, sign-off |
| Hold | 50 ps, every corner | met in every mode and corner, +0.054 ns worst (fast) | r23, sign-off |
| Shift and capture | 25 MHz tester clocks | setup +1.570 ns and hold +0.054 ns worst | r23, sign-off |
| Port budgets | host, NAND, JTAG, ring | met in every mode (NAND input 5 to 12 ns) | r23, sign-off |
| Static IR drop | 2% at 1.25 times MBIST power | 0.47% at VDD (5.68 mV), 0.51% at VSS (6.17 mV); 0.64% at 1.25 times the MBIST power (the goal), ten feed points | r23, sign-off |
| DRC | clean | no marker (863 rules and density, 6,640 s) | r23, sign-off |
| LVS | clean | 27 of 27 items | r23, sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 37 of 37 items, every mode and corner | r23, sign-off |
| Clock-pin slew | 150 ps at typical | 110.7 ps worst (7,756 pins) | r23, sign-off |
| Clock-domain crossings | every crossing listed with its scheme | 18 of 18 items | r23, sign-off |
| BIST on the final netlist | every macro passing through the TAP | passes (gatesim 16 of 16) | r23, sign-off |
| CLK insertion delay | at most 3.5 ns | 3.066 ns (slow), the NAND read capture registers latest | r23, `make clock-checks` |
| Skew per domain | at most 0.7 ns, every sink's active edge | clk 0.598, hclk 0.381, rclk 0.201, tck 0.374, `nclk` 0.172 ns at the slow corner in the worst mode; smaller at typical and fast | r23, `make clock-checks` |
| Hold buffers | under 8% of cell area | 3.28% (1,957 cells) | r23, `make clock-checks` |
| Strobe pulses | 12 ns low, 10 ns high at both pads | 12.374 ns low, 10.556 ns high at worst (slow, 47%/53% duty) | r23, `make clock-checks` |
| Core utilization | 53%, square | 52.95% of the core for netlist cells and macros | r23, `make clock-checks` |
| Global route | no overflow | 0 | r23 |
| Detailed route | no violation | 0, also after each ECO reroute | r23 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um | met (own check and sign-off DRC) | r23, `make check-tm2` |
| Core supply straps | every core supply pad on its own strap | ten straps, ten feed points | r23, `make power-sources` |
| Scan | eight chains within one flop, shifting on the final netlist | 958 or 959 registers each, 3 lockup latches; all chains shift at 25 MHz on the final netlist (2,430 shift clocks) | r23, `make scan-shift` |
| Timing models | an arc for every signal pin, equal to flat timing | 131 arcs on 58 of 58 pins, within 0.1 ps at every corner | r23, `make model-check` |
| Read hit | at most 8 hclk | 7 hclk worst in the workload | r23, sign-off bench |
| Page fill or write-back | about 6,200 clk, at most 6,250 | 6,236 worst in the workload | r23, sign-off bench |
| MBIST | under 6,000 cycles, every macro through the TAP | 5,296 clk cycles from start to done as the bench counts them; all eleven pass on RTL and on the final netlist | r23, sign-off bench |
| Placed cells | about 29,000 | 42,926 synthesized; 971,760 um2 of standard cells placed with the flow's buffers | r23 |
| Coverage, mutants | 90% lines and branches | 98.95% and 97.78%; mutants 28 of 30 (survivors dirty_set_q[3] and running, each reasoned in `tb/README.rst`) and 20 of 20 | r23, sign-off |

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
floorplan and scan check (and that check on a spoiled floorplan), and beside
the lock, design and bench checks of release 1.2's configuration on its
patched copy, then runs the mutants beside the coverage.

| Target | What it does |
| --- | --- |
| `make test` | lock, design and bench; four-state reset check |
| `make mutants`, `make coverage` | the bench's mutant score and coverage |
| `make model` | the Murphi models of the protocol and the lookup pipeline (outside CI) |
| `make synth floorplan place cts grt route eco final` | the flow stages, into `build/flow` |
| `make chip-gds` | seal ring and fill on the routed GDS (`7_chip.gds`) |
| `make signoff` | the flow to the chip GDS, the full `signoff` run and the project's own checks, for release 1.1 and, beside it, for release 1.2 (output in `build/eco1.log`) |
| `make eco1`, `make eco1-signoff`, `make eco1-own-checks` | release 1.2: the patched copy, the ECO on release 1.1's database with its chip GDS and views, its `signoff` run, and the own checks on it with the reset-domain crossing check of both releases |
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
| `eco/` | release 1.2: the RTL and bench patches, the netlist comparison and the ECO stage |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, records and pictures |
