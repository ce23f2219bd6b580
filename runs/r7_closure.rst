=====================================
Closure run r7 and the runs around it
=====================================

Run r7 is one ``make signoff`` from a clean clone with an empty ``build/``:
synthesis of the RTL of commit 0a8c9b6, the flow, the ECO stage, seal ring
and fill, the hand-off views, the full sign-off (``signoff run
signoff/archerfish.toml -j 8 --record``) and the project's own checks. The
clone was made at commit ed44697, and moved to d443530 before its ECO stage
began; that commit changed only ``flow/eco.tcl`` and ``flow/eco_clock.tcl``,
so every stage before the ECO had the same inputs at both, and the run is
that of d443530. The flow ran on 8 threads. Runs r7a, r7b and r7c are named
below.

What changed since r6
=====================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - write-back line selects registered per 64-bit segment (RTL)
     - r6 sign-off: func and mbist setup -0.878 ns on 108 endpoints
   * - 9.5 pF on ``host_ad`` and ``nand_dq`` in every mode, NAND input
       minimum 5 ns (locked limits)
     - the bidirectional pads' tables end at 10 pF with their own 0.27 pF
   * - one strap from each core supply pad to the core ring
       (``flow/pad_straps.tcl``), ten IR feed points
     - north and south pads reached the ring only through the pad ring's bus,
       two VDD pads shared a feed point
   * - repair at placement on the correlated wire values, 25% slew and
       capacitance margins at placement, after the tree and at global route,
       line-bus flops ``sg13g2_sdfrbpq_2`` (``flow/place_repair.tcl``)
     - r6b: 22 slew and 71 core capacitance pins over at the slow corner
   * - lockup latches and the TAP's falling-edge registers clocked from the
       tree net that puts them at the domain's median
       (``flow/clock_edges.tcl``)
     - r6: those sinks arrived last, hclk 0.95, rclk 0.82, tck 0.75 ns of skew
   * - clk leaf balance on the extracted routed tree, two passes, in the ECO
       (``flow/eco_clock.tcl``)
     - r6b: rising-edge clk sinks spread 0.81 ns at the slow corner
   * - nclk phase and NAND read capture registers listed as clocked apart
       (``[[timing.offset]]`` and ``scripts/clock_report.tcl``)
     - they are placed for pin timing; r6's port-skew miss was the capture
       registers' falling edge

Attempts that did not stay
==========================

Run r7a took the RTL of 20d2d4a through the same flow in a separate work
tree, to judge the flow changes while the RTL change was checked. With a
``sg13g2_buf_2`` at every data and byte-mask pin of banks 1 to 3 (768
buffers) global route overflowed, almost all on TopMetal2::

    TopMetal1   188060   13802   7.34%   1 /  2 /  390
    TopMetal2    65951    9692  14.70%   4 /  1 / 5584

Without those buffers it routed with no overflow, so the bank inputs were
left to the slew margin. r7a's ECO first balanced the clk leaves inside its
setup session, and repair_design then stopped with ``EST-0104 inconsistent
parasitics state``; the balance now has sessions of its own. With one
balance pass r7a's ECO met setup (+0.054 ns slow) and hold (+0.054 ns fast),
and a sign-off run of slack, electrical, clocks, sdc, ir, grid and power on
it passed slack (75 of 75), IR (0.39% VDD, 0.41% VSS), grid and power. Its
electrical check left 4 slew pins (the BIST byte-mask inputs of bank 1, each
driven by a tie cell 450 um away) and 5 capacitance pins (an ``inv_1`` at
350 fF) at the slow corner.

Run r7
======

Global route had no overflow and detailed route ended with no violation, as
did the ECO's reroutes. The ECO moved 8 clk leaves up the tree in its first
balance pass (rising-edge sinks from 2.404 to 3.068 ns, median 2.716, on
its extraction) and none in the second (2.404 to 2.955 ns). Setup before the
ECO was -0.315 ns at the slow corner on the extracted wires (-1.42 ns in r5,
-1.59 ns in r6), and hold +0.035 ns.

.. list-table::
   :header-rows: 1

   * - Stage (the flow's own timing)
     - Setup (ns)
     - Hold (ns)
     - Slew pins
     - Capacitance pins
   * - placement repair
     - -5.658
     - -0.679
     - 32
     - 32
   * - clock tree
     - -4.118
     - -3.163
     - 35
     - 34
   * - global route
     - -0.799
     - -0.208
     - 55
     - 36
   * - routed, extracted (ECO input)
     - -0.315
     - +0.035
     -
     -
   * - ECO round 1, routed
     - -0.309
     - +0.057 (fast)
     -
     -
   * - ECO round 2, routed
     - -0.126
     - +0.056 (fast)
     -
     -

The flow's slew and capacitance counts are against the Liberty limits and
include the 35 pad bond pins that face the board (r6: 433 and 32 slew and
capacitance pins at placement, 85 and 51 at global route).

Sign-off, in the command's own lines::

    FAIL  electrical   17 of 37 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst wire7152/A 2.993 ns (at most 2.507), _45863_/Y 2.99 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 8 pins over; worst hold14554/X 351.4 fF (at most 300), fanout12141/X 342.7 fF (at most 300)
        fail slew/func/typ_1p20V_25C: 4 pins over; worst u_core.u_store.g_bank[1].u_bank.u_macro/A_BIST_BM[45] 0.7623 ns (at most 0.476)
        fail capacitance/func/typ_1p20V_25C: 2 pins over; worst hold14554/X 314.3 fF (at most 300)
        fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_core.u_store.g_bank[1].u_bank.u_macro/A_BIST_BM[45] 0.6724 ns (at most 0.38)
    FAIL  slack        73 of 75 items passed
        fail setup/func/slow_1p08V_125C: -0.12582 ns (at least 0), u_core.u_map.lane_stage[2]$_DFF_PN0_/Q to u_core.u_store.fill_line[447]$_SDFFE_PP1P_/D; 11 of 17139 endpoints miss, by 0.3111 ns in all
        fail setup/mbist/slow_1p08V_125C: -0.12582 ns (same path)
    FAIL  clocks       52 of 56 items passed
        fail slew/func/typ_1p20V_25C: 246.74 ps (at most 150), u_core.u_store.capture[3][5]$_DFF_P_/CLK; 2 of 7482 pins over
        note: 10 listed registers are not held to the mean arrival
    PASS  lvs          27 of 27 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      14 of 14 items passed
    PASS  sdc          41 of 41 items passed

DRC, LVS and the rest, in the command's own lines::

    FAIL  drc          3 of 7 items passed, 7499 s
        fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (1298.16, 329.19) in archerfish_chip, (1118.16, 2482.97) in archerfish_chip
        fail rule/Slt.c.TM2: 8 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1135.00, 312.44) in archerfish_chip, (312.44, 475.00) in archerfish_chip, (329.19, 578.16) in archerfish_chip and 5 more
        fail rule/TV2.a: 50 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (2477.90, 1510.06) in archerfish_chip ... and 47 more
        fail rule/TV2.b: 339 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (2470.98, 1506.10) in archerfish_chip ... and 336 more
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL archerfish (not signed off): 24 passed; failed: drc, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, size, structure, crossings (18 of 18),
equiv (6 of 6), antenna, placement, bench (13 of 13), parasitics, corners,
lvs (27 of 27), exceptions, constrained, sdc (41 of 41), grid, power,
routing, coverage, macros, ir, gatesim (14 of 14, MBIST through the TAP on
the final netlist), mutants and rtl. ``runs/signoff.csv`` holds the run's
figures (setup -0.126 ns, hold +0.056 ns, 164.1 mW, IR 0.54% at 1.25 times
the MBIST power, 42,649 synthesized cells, 952,613 um2 of cells).

Diagnosis
=========

Setup. The RTL change removed the write-back line select from the worst
paths: the flow reached the ECO at -0.315 ns instead of -1.59 ns, and equivalence
passed. The remaining paths end at ``fill_line``, whose 512 flops take their
load from the page-map response through ``fill_ones`` in the same way as the
line registers did; the second ECO round reached +0.057 ns on its estimates
and -0.126 ns after routing. The ECO now makes three rounds (commit 9518ffb).

Electrical. The margins took the core capacitance misses from 71 to 8 pins
and the slew misses from 22 to 7 at the slow corner, and the bond pins of the
bidirectional pads now pass. The slew misses at the typical and fast corners
are BIST byte-mask inputs of bank 1, each driven by a tie cell that global
placement left about 450 um from its pin; tie cells that drive only macro
pins now move beside their pin before detailed placement (commit 9518ffb).
The capacitance misses are drivers that the ECO's repair_design judged by its
own estimate, one of them a hold buffer inserted in the last round; the ECO
now sizes up any driver still over its limit on the extracted wires (same
commit). Neither change has been through a full run yet (see r7b and r7c).

Clocks. Port skew passes with the nclk phase and NAND read capture registers
listed as clocked apart. Two clock pins of ``capture[3][*]`` see 247 ps at the
typical corner: they hang directly on a level-8 net whose driver stands
650 um away (``clknet_8_245__leaf``), where the tree builder joined them to a
cluster of leaf buffers. Since commit ba7d7c6 the tree
stage gives every register more than 150 um from its clock buffer a buffer
of its own (12 nets of r7's tree); not yet in a full run.

DRC. Every rule outside the new supply straps passes. The straps are 32 to
65 um wide, and the kit wants a slit in TopMetal1 and TopMetal2 wider than
30 um (Slt.c), at the two north and south VSS straps on TopMetal1 and eight
TopMetal2 straps. The straps' own TopVia2 cuts onto the east and west rings
were laid where the grid already has cuts between the ring and the core
straps that end on it, so cuts overlap and crowd (TV2.a, TV2.b). Since
commits 47fdbfd and 92570ae each strap is drawn as strips of at most 28 um,
5 um apart as TM2.bR asks, clear of same-net straps along it and on the
5 nm grid, and its cuts keep 1.6 um from the grid's. The kit's deck
(``run_drc.py``, BEOL rules) on clips of a floorplan GDS around the ten pads
gave no marker away from the clip edges; this has not been through a full
run.

Power. With a strap of its own at each pad and ten feed points, the drop fell
from 0.62% and 0.61% (r6) to 0.43% at VDD (5.20 mV) and 0.42% at VSS
(5.02 mV), 0.54% at 1.25 times the MBIST power.

Own checks (``make -k own-checks`` on the final database)::

    XCHECK PASS: no control output unknown after reset
    SCAN PASS: 8 chains and the NAND outputs, 2362 shift clocks at 25 MHz
    SCAN BAD PASS: the check failed chain 3 of the broken netlist and passed the other seven
    CHAIN PASS: 8 chains, 7397 registers and lockup latches, listing in doc/scan_chains.txt
    PASS tm2_spacing: every line wider than 5 um keeps 5 um over runs longer than 50 um
    PASS clk insertion delay: 3.301 ns from the clk port to u_core.u_nand.read_byte[0]$_DFFE_NP_/CLK (limit 3.5 ns)
    PASS hold buffers: 1801 cells, 29395 um2, 3.09% of 952613 um2 of standard cells (limit 8%)
    PASS nand_re_n low: 12.751 ns at 47% clk duty (at least 12.0 ns)
    PASS nand_re_n high: 10.399 ns at 53% clk duty (at least 10.0 ns)
    PASS netlist share: 52.568% of the core (netlist and scan cells and macros), target 53% within 1 point
    clock checks: 13 passed, 2 failed

The feed points printed from the final database equal the configuration's
(``make power-sources``), and the check fails with the north VDD strap taken
out. Every bad twin failed as it must (scan, chain order, clock checks,
TopMetal2, feed points, four-state reset).

.. list-table:: Skew at the slow corner (ns)
   :header-rows: 1

   * - Domain
     - func, mbist
     - shift, capture
     - r6 (func)
   * - clk
     - 0.511
     - 0.923
     - 1.24
   * - hclk
     - 0.493
     - 0.493
     - 0.95
   * - rclk
     - 0.177
     - 0.177
     - 0.82
   * - tck
     - 0.554
     - 0.554
     - 0.75

At the typical and fast corners every domain is within 0.7 ns in every mode
(clk in shift and capture 0.671 and 0.528 ns). The two failures are clk in
shift and capture at the slow corner: in test mode the 21 ``nclk``
registers take ``clk`` through the ``nclk`` clock mux from the early tap of
the phase registers and arrive at 1.93 ns, 0.41 ns before the earliest other
``clk`` sink. The phase and read capture registers, left out as clocked
apart, lie within 0.57 ns and 0.68 ns of the median.

Runs r7b and r7c
================

Run r7b is r7's flow with the tie-cell move and the ECO's sizing of drivers
over their limit, in the separate work tree on 4 threads. It reached its
final database, and no sign-off was run on it, because r7c carries the
same changes. Run r7c is ``make signoff`` from a
clean clone of 9518ffb, the same changes with three ECO rounds. Its first
clock balance pass moved 45 leaves with up to two a net, and the latest
rising-edge sink went from 3.30 to 3.45 ns, because the nets they joined
slowed everything below them; the second moved 34 more. Its ECO ended at
-0.334 ns of setup at the slow corner on its own timing (-0.208 after the
first round, -0.489 after the second). Since 3dca6ea a net takes at most
one moved leaf. r7c's sign-off gave these lines::

    FAIL  electrical   29 of 37 items passed
        fail slew/func/slow_1p08V_125C: 5 pins over; worst _64824_/A 2.659 ns (at most 2.507), _64798_/A 2.659 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _66500_/Y 332.8 fF (at most 300), u_core.u_store.capture[6][48]$_DFF_P_/Q 604.5 fF (at most 600)
    FAIL  slack        73 of 75 items passed
        fail setup/func/slow_1p08V_125C: -0.33355 ns (at least 0), u_core.u_store.word_stage[1]$_DFF_PN0_/Q to u_core.u_host_cdc.rsp_data[57]$_DFFE_PP_/D; 2 of 17140 endpoints miss, by 0.4745 ns in all
    PASS  lvs          27 of 27 items passed

It ended ``SIGNOFF FAIL archerfish (not signed off): 24 passed; failed: drc,
slack, clocks, electrical``. Its DRC showed the same four strap rules as r7
(its straps were still the wide ones), and its clock check one pin at 164 ps
at the typical corner (``u_core.u_map.capture[0][94]``).

Every electrical item at the typical and fast corners passed there, so the
tie cells beside their macro pins cured the BIST byte-mask slews; at the slow
corner 5 slew and 2 capacitance pins remained (from 7 and 8 in r7). Setup
was worse than r7's, on a different path (the read response's word select),
after the heavier clock balance.

What was not run
================

The strap and cut changes that the DRC asks for were checked only on clips
of a floorplan GDS, not in a full run. The tie-cell move, the ECO's sizing of drivers over their limit, the third ECO
round and the one-leaf limit have not been through a full run with sign-off
(r7b and r7c above). The ``alone`` bench run, which fails on the RTL, is not
in the sign-off's bench list. The bench, coverage and mutants of this run
used the testbench before commit 4a129a8. That testbench passed CI on a
clean clone of 47b9c65: bench 13 of 13, mutants 27 of 30 and 20 of 20
(survivors host_live, dirty_set_q[3] and running), coverage 98.9% of lines
and 97.7% of branches.
