=========================================
Correlated repair and ECO, run r6
=========================================

Run r6 took the RTL of commit 20d2d4a through the flow of commit 36ccbfc, with
the ECO stage in the chain, to the chip GDS (``make chip-gds``), and ran the
full sign-off on it (``signoff run signoff/archerfish.toml -j 8 --record``)
and the project's own checks (``make -k own-checks``). The flow ran on 8
threads.

What changed since r5
=====================

Sign-off had read func setup -1.42 ns on r5, where the project's own figure
was +0.57 ns. That own figure came from estimates: the script extracted the
routed wires but never read the SPEF back, so the timer kept the placement
estimates. With the SPEF read back, the same database gives sign-off's figure
to the picosecond. Two real differences remained between the flow and
sign-off. Sign-off counts 20 ohm a cut on Via1 to Via4 (the platform 2 ohm)
and scales capacitance by 1.12 at the slow corner; and the routed wires came
out at 0.192 fF/um against the platform's 0.16 fF/um. Detours made it worse:
one NAND2 drove 1,316 um of wire to a load 654 um away.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - repair after the tree and at global route with capacitance x1.2 and
       sign-off's cut resistance (``flow/rc.tcl``)
     - the flow's repair saw about 20% less wire load than sign-off
   * - NAND outputs out of the flow's repair (``flow/flow.sdc``)
     - the two-corner session read nand_wp_n at -4.2 ns (sign-off +1.5 ns),
       and repair spent itself there
   * - test-mode input minimum of 0 ns and scan-in hold in the flow's SDC
     - with plain clock references the host inputs and scan in missed hold
       by up to 2.04 ns in shift and capture (r5 database, own STA)
   * - hold margin 0.1 ns
     - SRAM-input hold missed by 0.07 ns
   * - 5 um TopMetal2 routing obstructions beside every wide supply line
       (``flow/tm2_keepout.tcl``, 308 bands)
     - TM2.bR at 39 places
   * - nclk phase registers clocked four levels above their leaf, their path
       sized up; read strobe gate and inverter beside the nand_re_n pad
     - the read strobe left the core 9.9 ns after the clk edge, and the
       read capture missed setup by 1.12 ns
   * - clock nets with more than 8 loads split
     - the tck root drove 16 buffers
   * - ECO stage in the chain (``flow/eco.tcl``, ``flow/eco_timing.tcl``)
     - the last violations are mended on the routed database, on a fresh
       extraction, one corner a session
   * - shift and capture constraints: ``nand_dq`` from ``clk``, crossings
       into D pins bounded without hold
     - setup -5.79 ns and crossing hold -0.91 ns there in r5
   * - chip fill sized per 400 um cell (``flow/seal_fill.py``)
     - 20 fill windows under 25%, Metal2 global density, 12 fill spacings

A timing-driven placement was tried first in this run and dropped: global
route overflowed (90 without and 234 with the TopMetal2 bands, against 0
for the same bands on r5's placement), so the placement stayed as in r5.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - after repair WNS -1.39 ns (flow, both corners), 1,148 hold buffers
   * - global route
     - overflow 0; after repair 8 setup endpoints left (NAND read capture
       in the two-corner session, -0.76 ns), hold met with 0.1 ns margin
   * - detailed route
     - 0 violations, 33 minutes
   * - ECO, timing before
     - slow setup -1.594 ns, TNS -8.59 ns, 35 endpoints; fast hold
       -0.018 ns
   * - ECO, repair
     - 124 buffers and 37 resized by repair_design, 20 resized and 5 buffers
       for setup, 15 hold buffers; 807 plus 200 nets routed again
   * - ECO, timing after
     - slow setup -0.878 ns, TNS -31.48 ns, 108 endpoints (write-back line);
       fast hold +0.008 ns; router 0 violations, antennas clean after three
       rounds; 20 minutes
   * - chip GDS
     - seal ring and fill, 6.5 minutes

The ECO's own timing after the repair equals sign-off's slow-corner setup
to the picosecond (-0.878 ns, 108 endpoints).

Own checks
==========

.. code-block:: text

   PASS clk insertion delay: 3.374 ns from the clk port to u_core.u_nand.read_byte[7]$_DFFE_NP_/CLK (limit 3.5 ns)
   PASS hold buffers: 1639 cells, 26746 um2, 2.87% of 931491 um2 of standard cells (limit 8%)
   clk        6582     23    2.138    3.374    1.236    1.013    0.492  FAIL    u_core.u_nand.read_byte[7]$_DFFE_NP_/CLK
   hclk        555      0    1.984    2.937    0.953    0.322    0.000  FAIL    scan_lockup_7_1/GATE_N
   rclk        231      1    1.128    1.950    0.821    0.292    0.000  FAIL    scan_lockup_7_2/GATE_N
   tck          85      0    1.188    1.937    0.749    0.039    0.029  FAIL    u_core.u_tap.test_mode$_DFFE_NN0P_/CLK
   PASS nand_re_n high: 10.457 ns at 53% clk duty, 11.291 ns with late arrivals on both edges (at least 10.0 ns)
   PASS netlist share: 52.550% of the core (netlist and scan cells and macros), target 53% within 1 point
   PASS tm2_spacing: every line wider than 5 um keeps 5 um over runs longer than 50 um
   SCAN PASS: 8 chains and the NAND outputs, 2354 shift clocks at 25 MHz

Skew still fails at the slow corner. The earliest clk sink is now a phase
register of the nclk divider, which takes its clock four levels early on
purpose; the latest are the NAND read capture registers on the falling edge.
In hclk and rclk the latest sinks are lockup latches, which open on the
opposite edge. The bad-input twin of the macro clock check needed sixteen
delay cells instead of eight, because the fast-corner insertion of the spoiled
macro came out at 3.38 ns, under the 3.5 ns limit; with sixteen it fails as it
must.

Sign-off
========

SIGNOFF FAIL, 24 checks passed, ``runs/signoff.csv`` written. LVS, IR drop,
antenna, crossings, equivalence, routing, the goals and the gate-level MBIST
through the TAP passed. DRC found nothing: every rule of the kit's decks
passed, and the check failed only because ten pending rows of r5 (TM2.bR,
fill density and fill spacing) had nothing left under them.

.. code-block:: text

   FAIL  electrical   13 of 38 items passed, 2614 s
   FAIL  slack        73 of 79 items passed, 2616 s
           fail setup/func/slow_1p08V_125C: -0.87823 ns (at least 0), u_core.u_store.line_loaded$_DFF_PN0_/Q to u_core.u_store.wb_line[0][495]$_DFFE_PP_/D; 108 of 17074 endpoints miss, by 31.48 ns in all
   FAIL  clocks       60 of 62 items passed, 3489 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.68883 ns (at most 0.5), u_core.u_nand.read_byte[7]$_DFFE_NP_/CLK at 3.262, mean 2.573; 8 of 8 port registers over
   FAIL  sdc          39 of 42 items passed, 3490 s
   PASS  lvs          27 of 27 items passed, 3225 s
   FAIL  drc          3 of 13 items passed, 7150 s
           fail pending/rule/TM2.bR: nothing fails under the pending row archerfish:drc:rule/TM2.bR: remove the row
   SIGNOFF FAIL archerfish (not signed off): 24 passed; failed: drc, slack, clocks, electrical, sdc

Every hold, recovery and removal check passed in every mode and corner, and
shift and capture met setup too. Electrical failed on slow edges into a few
SRAM inputs and over long store nets (49 pins at the slow corner), on flop
outputs over their 0.3 pF (73 pins), and on the 24 bond pins of the
bidirectional pads. Those carry the locked 10 pF board load plus the pad's
own 0.27 pF, past the 10 pF range of the tables of every bidirectional pad of
the kit, so that item is listed as a tool limit and ``make pad-load`` checks
the board load against the tables instead. The sdc check failed on the
pending NAND input minimum and on a pending row of r5 that no longer applied.

Second ECO round, run r6b
=========================

The first round judges the nets it changes by placement estimates, and the
routed result came out slower than they said. A second round on r6's ECO
result changed 34 cells for setup and 4 for hold and routed 174 nets again.
The ECO stage now makes two rounds (commit 5ae7c83), and run r6b is that
flow from r6's routed database, in a work folder of its own, to the chip GDS.
Sign-off ran on it with ``--only``, from a copy of the configuration whose
files name r6b's database and GDS: first timing, electrical and clocks, then
the rest but DRC (two hours) and the RTL checks, which the ECO does not
touch. The verdict lines read FAIL, because electrical and clocks fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6, one ECO round
     - r6b, two ECO rounds
   * - setup, slow corner (func)
     - -1.42 ns, 484 endpoints
     - -0.878 ns, 108 endpoints
     - +0.028 ns
   * - hold, fast corner
     - -0.068 ns, 48 endpoints
     - +0.008 ns
     - +0.038 ns
   * - recovery, slow corner
     - -0.076 ns
     - +0.214 ns
     - met
   * - shift and capture
     - -5.79 ns setup, -0.91 ns hold
     - met
     - met
   * - NAND read capture setup, slow corner
     - -1.12 ns
     - +0.39 ns
     - met
   * - slew, core pins at the slow corner
     - 388
     - 49
     - 22
   * - capacitance, core pins at the slow corner
     - 185
     - 73
     - 71

On r6b, sign-off's slack check passed every item of every mode and corner;
electrical and clocks failed as on r6, with fewer slow edges (22 core pins at
the slow corner). A second run on r6b took every other check but DRC, bench, coverage,
mutants and rtl: size, structure, crossings, equivalence, antenna,
parasitics, corners, placement, grid, macros, constrained, exceptions, power,
routing, IR drop (0.77% at 1.25 times the MBIST power), gate-level simulation
(14 of 14, the MBIST through the TAP among them) and LVS (27 of 27) passed.
Both r6b runs started before the pending list was rewritten, so the r5 rows
that no longer apply read "remove the row" there, and the bench goals read as
not measured because the bench was left out. DRC did not run on r6b.

Causes and next steps
=====================

In run r6 the write-back line registers missed setup because one register
(``line_loaded``) selects both 512-bit line registers through a NOR with the
slot and a buffer tree of about fifteen levels across the channels. The
second ECO round met that path with 0.028 ns to spare, which leaves no
margin. A load-select register of its own for each 64-bit
segment of each line, beside it, would keep the select from crossing the core
in the cycle that uses it; that RTL change has this report as its reason and
is not made yet.

The bond pins of the bidirectional pads carry 10.28 pF (the 10 pF board load
and the pad's own 0.27 pF), past the 10 pF range of the tables of
``sg13g2_IOPadInOut16mA``. The 4 mA and 30 mA bidirectional pads and the
tristate pads of the kit have tables of the same range, so no choice of pad
passes while the locked board load stays at 10 pF.

Flops of the store drive the line bus at up to 0.40 pF against their 0.30 pF
limit, and a few SRAM inputs have slow edges. The ECO's repair_design left
them; a capacitance and slew margin in it, and the flops' stronger size, are
the next steps. The NAND read capture registers now meet setup by 0.39 ns, so
their clock can move one tree level earlier, toward the mean clk arrival that
the port-skew check asks for.
