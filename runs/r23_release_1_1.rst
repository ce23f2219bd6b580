Release 1.1: run r23
====================

Run r23 is one ``make signoff`` of commit 4072076 from a clean clone of main
with an empty ``build/``, started at 18:26:13 UTC on 2026-12-27 on 8
threads. It carries r21's flow with the global route stage's sizing step of
ce0719d (trial r22b in ``runs/r21_release_1_1.rst``), the views' make rules
of 13d10fc, the crossing list of b930e0e and the record comparison of
8408f2a. It exited with status 0 at 22:11:57 UTC, 3 h 46 min after it
started, and ``git status --porcelain`` in the clone was empty afterwards.

::

    SIGNOFF PASS archerfish: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its tree database equals r21's (sha256 of ``4_cts.odb`` c5eaa8631c0aaf31),
and its routed and final databases equal those of trial r22b (``5_route.odb``
c5d8092dbaf9da4c, ``6_final.odb`` ece267eaecc9d6dc), whose ECO had run on the
same 8 threads. The full sign-off and the own checks were also run on
r22b's final database, on the same commit, in a build folder of its own
while r23 ran its flow. The sign-off gave the same verdict and figures; the
own checks passed but for the scan shift pair, which found no chain report
in that folder, since its placement stage had been copied in and not run.
None of that is counted here.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, placement
     - 25, 50, 294
     - 42,926 cells synthesized
   * - tree
     - 164
     - as r21
   * - global route and its repair
     - 480
     - no overflow; the sizing step sized up 16 drivers in its first pass
       and none in its second; 4 core pins over a limit at the end on the
       stage's own estimate (bank 5's data inputs)
   * - detailed route and antenna step
     - 1,682
     - no violation; 62 diodes taken off 10 nets over the fanout limit,
       then 10 pins buffered in one round, no antenna pin left
   * - ECO
     - 2,269
     - see below
   * - final
     - 237
     - report and GDS of the ECO's database

ECO input against release 1.0
-----------------------------

Timed by ``flow/eco_timing.tcl`` and ``flow/eco_timing_modes.tcl`` on the
routed database, one corner a session, with sign-off's cut resistances and
capacitance scale::

    eco timing of 5_route at the slow corner:
    worst slack max 0.100
    worst slack min 0.254
    setup and recovery endpoints over: 0
    hold and removal endpoints over: 0
    pins over max slew pads: 34
    pins over max capacitance pads: 34

    eco timing of 5_route at the fast corner:
    worst slack max 2.770
    worst slack min 0.054

No core pin is listed over its slew or capacitance limit at either corner;
the 34 pad pins are held by sign-off to their delay tables' range.

.. list-table::
   :header-rows: 1

   * - Target at the ECO's input
     - r14 (release 1.0)
     - r21
     - r23
     - Verdict
   * - setup at the slow corner within 0.1 ns of zero, every mode
     - -0.993 ns (27 endpoints)
     - +0.026 ns
     - +0.100 ns in func and mbist, +1.570 ns in shift and capture
     - met
   * - hold at the fast corner within 0.05 ns of zero
     - not read
     - +0.059 ns
     - +0.054 ns in every mode
     - met
   * - no core pin over its slew, capacitance or fanout limit
     - 6 / 9 / 41
     - 9 / 1 / 0
     - 0 / 0 / 0
     - met

Slack by stage, in ns at the slow corner for setup and the fast corner for
hold. Global route is the flow's estimate with both corners loaded
(``make -f flow/flow.mk paths PATHS_STAGE=5_1_grt`` on r23's database),
without the NAND paths, whose generated clocks that session misreads; the
ECO's input and the final database are timed one corner a session on
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - r14
     - r21
     - r23
   * - global route end, setup
     - -0.086
     - +0.014
     - +0.153 (NAND spare data)
   * - global route end, hold
     - -0.168
     - +0.100
     - +0.100 (bank 2 data input)
   * - ECO input, setup (every mode)
     - -0.993
     - +0.026
     - +0.100 (bank 1 read capture)
   * - ECO input, hold (fast)
     - not read
     - +0.059
     - +0.054
   * - ECO input, electrical (slew / capacitance / fanout)
     - 6 / 9 / 41
     - 9 / 1 / 0
     - 0 / 0 / 0
   * - final, setup (slow, func and mbist)
     - +0.058
     - +0.054
     - +0.100 (bank 1 read capture)
   * - final, hold (fast)
     - +0.051
     - +0.059
     - +0.054 (write-combining data)

The causes of the worst paths and the fix for each class are in
``runs/r15_flow_closure.rst`` and ``runs/r18_read_capture.rst``; r23 adds
the sizing step at the end of global route, which mended the one net that
r21 left over its capacitance limit.

The ECO, round by round
-----------------------

Slack as ``flow/eco.tcl`` logs it on the extraction of each step's input and
result; the clock passes move ``clk`` leaf buffers and change no cell.

.. list-table::
   :header-rows: 1

   * - Step
     - Changes
     - Nets routed again
     - Setup slow (ns)
     - Hold fast (ns)
   * - clock pass 1
     - ``clkbuf_leaf_781`` and ``clkbuf_leaf_764`` moved up the tree
       (3.029 and 2.939 ns to about 2.58 ns)
     - 4 (213 s)
     - +0.100
     - +0.054
   * - clock pass 2
     - ``clkbuf_leaf_771`` moved up the tree (3.031 to about 2.84 ns)
     - 2 (203 s)
     - +0.100
     - +0.054
   * - round 1
     - setup session: 1 cell resized and 2 buffers added by its electrical
       repair (3 slew and 3 capacitance pins on its estimate), no setup
       move; hold session: 1 hold buffer (+0.027 to +0.054 ns)
     - 12 and 5 (432 s)
     - +0.100
     - +0.054
   * - rounds 2 and 3
     - none
     - 0 (186 s and 180 s, routed again as a whole)
     - +0.100
     - +0.054
   * - electrical
     - none
     - 0 (168 s)
     - +0.100
     - +0.054

Sign-off
--------

Every check of the full sign-off passed. The record check compared the
run's figures with ``runs/signoff.csv``, which holds r21's, and passed 22 of
22 (IR drop at 1.25 times the MBIST power 0.64292% against 0.64177%)::

    PASS  drc          3 of 3 items passed, 6640 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Check
     - r14 (release 1.0)
     - r23 (release 1.1)
   * - setup, slow, func and mbist
     - +0.058 ns
     - +0.100 ns (``g_bank[1]`` ``A_DOUT[42]`` to ``capture[0][106]``)
   * - setup, shift and capture
     - +1.199 ns
     - +1.570 ns
   * - hold, fast
     - +0.051 ns
     - +0.054 ns
   * - DRC, LVS
     - no marker, 27 of 27
     - no marker (863 rules and density, 6,640 s), 27 of 27
   * - IR drop, at 1.25 times the MBIST power
     - 0.64%
     - 0.51% worst rail (VSS, 6.17 mV), 0.64%
   * - electrical, clocks (clock-pin slew at typical)
     - 37 of 37, 56 of 56 (72 ps)
     - 37 of 37, 56 of 56 (110.7 ps of 150 ps)
   * - crossings
     - 18 of 18
     - 18 of 18
   * - equivalence, gate-level MBIST, bench
     - 6 of 6, 16 of 16, 14 of 14
     - 6 of 6, 16 of 16, 14 of 14
   * - coverage, mutants
     - 98.95% and 97.78%; 28 of 30 and 20 of 20
     - 98.95% and 97.78%; 28 of 30 (the same two survivors) and 20 of 20

The clock-pin slew rose from r21's 82 ps to 110.7 ps at
``u_core.u_ctrl.u_wcb.store_data[14]``, one of 6 sinks of
``clknet_8_93__leaf_core_clk_regs``, which a ``sg13g2_buf_16`` drives. Its
cause was not looked into further, and the figure is within its 150 ps
limit.

Own checks
----------

Every own check passed in the same make, and each bad twin failed::

    XCHECK PASS: no control output unknown after reset
    SCAN PASS: 8 chains and the NAND outputs, 2430 shift clocks at 25 MHz
    SCAN BAD PASS: the check failed chain 3 of the broken netlist and passed the other seven
    clock checks: 15 passed, 0 failed
    clock checks on spoiled inputs: 4 failed as they must, 0 did not
    PASS tm2_spacing: every line wider than 5 um keeps 5 um over runs longer than 50 um
    CHAIN PASS: build/views/scan_chains.txt equals doc/scan_chains.txt below the header
    model: slow_1p08V_125C: 131 arcs on 58 of 58 signal pins
    model: slow_1p08V_125C: every figure within 0.005 ns of flat timing
    model: typ_1p20V_25C: every figure within 0.005 ns of flat timing
    model: fast_1p32V_m40C: every figure within 0.005 ns of flat timing
    model-check failed both spoiled models, as it must

The power feed points equalled the configuration's, and the check without
the north VDD strap failed. The clock checks read, at the slow corner in
every mode, ``clk`` skew 0.598 ns, ``hclk`` 0.381, ``rclk`` 0.201, ``tck``
0.374 and ``nclk`` 0.172 ns (limit 0.7 ns), ``clk`` insertion 3.066 ns at
``read_byte[2]`` (limit 3.5 ns), the NAND read capture registers 0.56 ns
after the median, hold buffers 3.28% of the cell area (1,957 cells), the
strobes at least 12.374 ns low and 10.556 ns high, and 52.95% utilization.
The scan chains hold 958 or 959 registers each, with 3 lockup latches on
chain 7. The timing models' largest difference between an arc and flat
timing was 0.1 ps at every corner (tolerance 5 ps), the spoiled copies
failing on ``host_a[16]`` (no board path) and ``nand_cle`` (0.2000 ns off).

.. image:: route_r23.png

The picture is r23's final GDS before seal ring and fill (``make
layout-png``).

What went unchecked
-------------------

Reading the drivers that the views' readback found without parasitics
(1,293 at the slow corner) showed two buffers of the clock tree that drive
no register or macro: ``clkbuf_0_core_clk`` (``sg13g2_buf_16`` at
(2,013.6, 619.9) um, fed by the ``clk`` trunk) and ``clkbuf_1_0__f_core_clk``
behind it, whose output net has no load. They are already so in the tree
stage's ``4_1_cts.odb``. The tree builder makes a tree for the one macro
clock sink of ``core_clk``, and the macro clock step of
``flow/cts_repair.tcl`` then drives every macro's clock pins from the
parent of a register leaf, leaving that tree without load. Sign-off has no
check for it, and it is listed in ``signoff/pending``; the fix (the step
removing the buffers it leaves without load) needs a new run from the tree
stage. The other 1,291 drivers are 1,178 dummy loads of the tree, 32 unused
port A outputs of the free-list macro, 48 ports and 34 pad pins.

The OpenROAD fault that stopped r22a's ECO in its second round was not
explained; r23's second and third rounds tried no move, so an ECO round
whose setup repair tries a move on a routed database can still meet it. The
cause of the higher clock-pin slew was not found. The global route
figures come from the flow's own estimate, which misreads the NAND paths,
and those paths were judged at the ECO's input and at sign-off only. The
record check compared with r21's figures, not with r23's own, since
``runs/signoff.csv`` was left as the release commit holds it. The reset
window of the host port (``signoff/pending``) is outside what these runs
can show.
