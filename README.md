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

![placed layout, run r3](runs/place_r3.png)

The design is **not signed off**. It has been placed, and an earlier
placement was globally routed; the clock tree, detailed routing, GDS and the
full sign-off have not been run.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| clk | 118 MHz (8.474 ns) | placed worst slack -0.116 ns after the placement repair (-6.72 ns before); no clock tree yet | run r3, commit 0e67c34 |
| hclk, rclk, tck, nclk | 50, 25, 25 MHz, clk/3 | hclk +0.017 ns, rclk, tck and nclk met at placement | run r3 |
| NAND output pads (nclk_we) | 10 ns out | -4.05 ns with ideal clocks, before the strobe's own path is propagated; open | run r3 |
| Read hit | at most 8 hclk | 7 hclk worst in the workload | bench at 0e67c34 with the bench of 7c5671a |
| Page fill or write-back | about 6,200 clk, at most 6,250 | 6,236 worst in the workload | bench at 0e67c34 with the bench of 7c5671a |
| MBIST | under 6,000 cycles, every macro passing through the TAP | 5,128 cycles by unit simulation before the collar stage, which adds one drain cycle; all eleven pass in the bench's mbist run on RTL | unit simulation; bench at 0e67c34 |
| Placed cells | about 29,000 | 42,475 synthesized in r3; 33,092 without buffers in r2 | runs r2, r3 |
| Core utilization | 53%, square | 52.3% at floorplan (side 2056.32 um, die 2782.08 um), 56% placed | run r2 |
| Global route | no overflow | 3 (Metal3) | run r2 |
| Scan | eight chains within one flop | 889 to 890 flops each, three lockup latches | run r2 |
| CLK insertion, skew | 3.5 ns, 0.7 ns | not built (no clock tree yet) | |
| Hold buffers | under 8% of cell area | not run | |
| Static IR drop | 2% at 1.25 times MBIST power | not run | |
| DRC, LVS, GDS | clean, with seal ring and fill | not run | |
| BIST on the final netlist | passing | not run (RTL only) | |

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
chip that is never reset. `.ci/run` calls it, then the mutants, the flow
through global placement, the early sign-off of every mode on the placed
database, and the floorplan and scan check (and that check on a spoiled
floorplan). On a clean clone of commit 7c5671a with an empty HOME it took 32
minutes and ended "6 passed, 0 failed": bench 10 minutes, mutants 12, the flow
to placement 6, the rest 3.

| Target | What it does |
| --- | --- |
| `make test` | lock, design and bench; four-state reset check |
| `make mutants`, `make coverage` | the bench's mutant score and coverage |
| `make model` | the Murphi models of the protocol and the lookup pipeline (outside CI) |
| `make synth floorplan place groute` | the flow stages, into `build/flow` |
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
