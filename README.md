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

![placed layout, run r2](runs/place_r2.png)

The design is **not signed off**. It has been placed and globally routed; the
clock tree, detailed routing, GDS and the full sign-off have not been run.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| clk | 118 MHz (8.474 ns) | placed worst slack -12.73 ns before repair, -6.21 ns after a partial repair | runs r2, r2b |
| hclk, rclk, tck, nclk | 50, 25, 25 MHz, clk/3 | hclk -4.01 ns; rclk, tck and nclk met at placement | run r2 |
| Read hit | at most 8 hclk | 6 hclk worst in the workload | bench, commit 212ab1a |
| Page fill or write-back | about 6,200 clk, at most 6,250 | 6,224 in the workload (212ab1a); 6,240 worst by unit simulation after the read-capture change (55cad38) | bench; unit simulation |
| MBIST | under 6,000 cycles, every macro passing through the TAP | 5,128 cycles; all eleven pass in the bench's mbist run on RTL | unit simulation; bench, 212ab1a |
| Placed cells | about 29,000 | 42,862 synthesized, 33,092 without buffers | run r2 |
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
floorplan).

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
