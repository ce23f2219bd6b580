Release 1.1 candidate: run r19
==============================

Run r19 is one ``make signoff`` of commit 9c64ea3 from a clean clone of main
with an empty ``build/``, started at 06:36 UTC on 2026-12-27 on 8 threads
(the flow's pinned count). Commit 9c64ea3 is the flow of release 1.1: the
RTL of 8f2f2a3, the correlated wire capacitance and the repairs of
``runs/r15_flow_closure.rst``, the antenna step after detailed routing, the
nclk mux beside the OR gate (``runs/r18_read_capture.rst``) and the clock
layers' comments. A CI run on a clean clone of the same commit with an empty
HOME ran beside it: ``.ci/run`` 4 passed, 0 failed, in 23.5 minutes.

Its placement database equals run r16's byte for byte (the same sha256 of
``3_place.odb``), and its tree database equals trial r18c's, so the scan
chains are r17's and the committed listing applies.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to placement
     - about 1,000
     - as r16
   * - tree
     - 259
     - nclk mux and its two root buffers moved 516, 514 and 122 um to the
       OR gate
   * - global route and its repair
     - 968
     - no overflow; 2 core pins over a limit at the end (two-corner session)
   * - detailed route and antenna step
     - 4,148
     - no violation; 61 diodes taken off 14 nets over the fanout limit,
       then 4, 5 and 1 pins buffered in three rounds, no antenna pin left
       (the step took 1,313 s)

The antenna step needed all three of its buffer rounds: each round's reroute
put new pins over their ratio (4 pins, then 5, then 1, then none). A run
whose third round leaves a pin would end the route stage with an antenna
violation.

ECO input
---------

Timed by ``flow/eco_timing.tcl`` and ``flow/eco_timing_modes.tcl`` on the
routed database, one corner a session, with sign-off's cut resistances and
capacitance scale::

    eco timing of 5_route at the slow corner:
    worst slack max -0.321
    worst slack min 0.198
    tns max -0.572
    setup and recovery endpoints over: 4
    hold and removal endpoints over: 0
    pins over max slew pads: 34
    pins over max capacitance pads: 34

    u_core.u_store.capture[0][245]$_DFF_P_/D   -0.32 (VIOLATED)
    u_core.u_store.capture[0][244]$_DFF_P_/D   -0.12 (VIOLATED)
    u_core.u_store.din_q[1][237]$_DFF_P_/D     -0.09 (VIOLATED)
    u_core.u_store.din_q[1][234]$_DFF_P_/D     -0.05 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Target at the ECO's input
     - r14 (release 1.0)
     - r17
     - r19
   * - setup at the slow corner within 0.1 ns of zero, every mode
     - -0.993 ns
     - -0.151 ns (6 endpoints)
     - -0.321 ns in func and mbist (4 endpoints); +1.681 ns in shift and
       capture
   * - hold at the fast corner within 0.05 ns of zero
     - not read
     - +0.017 ns
     - +0.023 ns in every mode
   * - no core pin over its slew, capacitance or fanout limit
     - 6 / 9 / 41
     - 0 / 1 / 14
     - 0 / 0 / 0
   * - NAND read capture, setup at the slow corner
     - not read
     - -0.129 ns
     - +0.63 ns

The pad pins (34) drive the board's 10 pF beyond their own Liberty limits and
are counted apart; sign-off holds them to their tables' range under
``[[timing.macro_pin]]``.

Hold and the electrical limits met their targets, and the NAND read capture,
the class that the ECO could not mend in r17, has 0.63 ns to spare. Setup
missed by 0.22 ns on two bank read capture registers. ``capture[0][245]``
takes ``g_bank[3]`` ``A_DOUT[53]`` from 380 um away. At the start of the
global route stage its net was routed 1.7 mm long, west to x = 837 um and
back, the stage's repair buffered that detour with seven cells, and the path
read -0.51 ns at the end of the stage, where r17's global route of the same
placement had routed the net directly (+0.548 ns). The stage's steps,
repeated on the same tree database with the net traced after each step,
showed the detour in the first route already (1,721 um of guides, -0.317 ns),
then -0.854 ns after the first electrical repair and -1.349 ns after the
first legalization. A global route of the same database by a script of its
own (one corner loaded, clocks propagated before routing, 8 threads) routed
the net in 583 um, with or without ``-critical_nets_percentage 10``. What
makes the stage's first route take the detour was not found. ``din_q[1][237]`` and ``[234]`` are within the 0.1 ns
of the target.

Clock checks on the routed tree
-------------------------------

``scripts/clock_report.tcl`` (the clock part of ``make clock-checks``) was run
on r19's routed database before the ECO, at the slow corner in every mode.
It fails two items that the final database will carry too, since the ECO's
clock balance leaves the registers clocked apart where they are::

    FAIL u_core.u_nand.read_byte[1]$_DFFE_NP_/CLK: +1.021 ns from the clk median of 2.620 ns (fall edge), bound 1.0 ns
    FAIL clk insertion delay: 3.641 ns from the clk port to u_core.u_nand.read_byte[1]$_DFFE_NP_/CLK (limit 3.5 ns)

The other capture registers lay 0.90 ns after the median, and ``clk`` skew,
``nclk`` skew (0.163 ns) and the hold-buffer share passed. Run r17's routed
tree, checked the same way, had failed the insertion limit as well (3.531 ns,
``read_byte[1]`` +0.924 ns), so the miss predates the nclk mux move; r14 had
read 3.41 ns. With 0.63 ns of setup to spare, the capture registers can be
clocked earlier, and commit d3a2466 takes them up the tree at the tree stage
to the net nearest 0.5 ns after the median (``flow/clock_edges.tcl``). On
r19's tree that moved them from +0.84 to +0.50 ns on placement estimates.
r19 therefore cannot give every own check a pass, and release 1.1 needs a
run of a later commit.

The ECO and the end of the run
------------------------------

The ECO's two clock passes moved 5 and 7 ``clk`` leaf buffers up the tree
(no cell changed, 10 and 12 nets routed again). The latest rising-edge sink
read 3.136 ns before the first pass and 3.262 ns before the second, so the
first pass's moves made the spread wider, not narrower; this was not
followed further. Round 1 then repaired setup on the extraction, from -0.321 to
-0.016 ns (5 cells resized, 2 buffers added, 46 nets to route again), and
hold at the fast corner, which the setup repair had taken to -0.246 ns on
14 endpoints, to +0.058 ns on estimates (32 buffers added, 136 nets to route
again). The reroute of round 1 ended with no routing violation, then found
one antenna pin, and ``repair_antennas`` stopped the session with a
segmentation fault::

    [INFO GRT-0012] Found 1 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    Error: eco.tcl, 427 child killed: segmentation violation

``make signoff`` exited with status 2 at 08:46:43 UTC, 2 h 10 min after it
started, and the checkout was left unmodified (``git status --porcelain``
empty). No final database, chip GDS, views, sign-off verdict or own-check
result exists for r19. The ECO's reroute had not called ``repair_antennas``
in earlier runs, since no pin was over its ratio after them. The route
session now gives such a pin the buffer step of the route stage
(``flow/detail_route_antenna.tcl``) instead. That session, run again on r19's
round-1 database with the change, rerouted it with no violation, found the
one pin (``u_core.u_store.din_q[1][115]$_DFF_P_/D``), buffered it, routed
again with no violation and ended with no antenna pin and exit status 0::

    antenna pins left after the repair rounds: 1 {u_core.u_store.din_q\[1\]\[115\]$_DFF_P_/D}
    [INFO DRT-0199]   Number of violations = 0.
    antenna pins left after buffer round 1: 0

Run r20: the flow of d3a2466 on the same placement
--------------------------------------------------

Run r20 took the tree, global route and detailed route of commit d3a2466's
flow (capture registers taken up the tree to 0.5 ns after the median) from
r16's placement, which equals r19's, in a build folder of its own on 8
threads, and then the ECO stage with the antenna change of b2a6367. The tree
stage chose ``clknet_4_10_0_core_clk_regs`` and ``clknet_4_11_0_core_clk_regs``
for the capture registers' inverters. Global route ended with no overflow
(779 s) and without r19's detour; detailed routing with no violation, and the
antenna step with no pin left after two buffer rounds (4, then 1, then 0),
in 3,233 s.

At the ECO's input, on sign-off's extraction::

    eco timing of 5_route at the slow corner:
    worst slack max 0.026
    worst slack min 0.247
    tns max 0.000
    setup and recovery endpoints over: 0
    hold and removal endpoints over: 0
    pins over max slew core: 9
    pins over max capacitance core: 1

.. list-table::
   :header-rows: 1

   * - Target at the ECO's input
     - r19
     - r20
   * - setup at the slow corner within 0.1 ns of zero, every mode
     - -0.321 ns
     - +0.026 ns in func and mbist; +1.532 ns in shift and capture
   * - hold at the fast corner within 0.05 ns of zero
     - +0.023 ns
     - +0.059 ns in every mode
   * - no core pin over its slew, capacitance or fanout limit
     - 0 / 0 / 0
     - 9 / 1 / 0, all on one net
   * - NAND read capture, setup at the slow corner
     - +0.63 ns
     - +0.31 ns

The one net is driven by ``fanout15524``, a ``sg13g2_buf_1`` that the repairs
left on 0.42 pF (limit 0.30 pF) with four antenna diodes of the route stage
among its eight loads, whose slew reads 2.61 to 2.65 ns against 2.51 ns. The
ECO's electrical step sizes such a driver up.

The clock report on r20's routed tree, before the ECO, at the slow corner in
every mode::

    clk  6837 sinks  2.226 to 2.948 ns  skew 0.722 ns  FAIL  u_core.u_store.addr_q[1][30]$_DFFE_PP_/CLK
    PASS u_core.u_nand.read_byte[1]$_DFFE_NP_/CLK: +0.536 ns from the clk median of 2.483 ns (fall edge), bound 1.0 ns
    PASS clk insertion delay: 3.025 ns from the clk port to u_core.u_nand.read_byte[2]$_DFFE_NP_/CLK (limit 3.5 ns)

The capture registers now lie 0.54 ns after the median and the insertion
delay has 0.47 ns to spare. The ``clk`` skew reads 0.722 ns against 0.7 ns
before the ECO's clock balance (r19: 0.661 ns, r17: 0.693 ns): the earliest
registers in ``u_ctrl`` arrive 0.13 ns earlier than in r19, while the latest
arrive 0.07 ns earlier. ``hclk``, ``rclk``, ``tck`` and ``nclk`` skew and the
hold-buffer share (3.28%) pass.

r20's ECO stopped in its first reroute. The first clock pass moved 7
``clk`` leaf buffers up the tree (rising-edge sinks 2.287 to 3.059 ns on the
ECO's extraction, median 2.558 ns), and the reroute of their nets ended with
no routing violation but with one antenna pin, ``clkbuf_leaf_760_core_clk_regs/A``,
the input of a moved leaf. The buffer step's global route of that clock net
stopped the session at 10:13:40 UTC::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (253, 145) usage=65535 limit=3500

Run again on the same database, with the clock net given the signal layers
the router crashed (``malloc(): unsorted double linked list corrupted``), and
with the session's clocks deleted it routed, but the new buffer's input was
then over its ratio in turn. The buffer step therefore now leaves a pin on a
clock net as it is and reports it; run again on r20's clock-pass database,
the route session then ended with exit status 0 and that one pin left::

    antenna: clkbuf_leaf_760_core_clk_regs/A is on clock net clknet_4_8_0_core_clk_regs and is left over its ratio
 A run of this flow that meets r20's case
ends its ECO with that pin over its antenna ratio, which sign-off's antenna
check fails. The clock balance now passes over a net with no pin within
200 um of the leaf. Its first pass, run again on r20's routed database with
that limit, moved 2 leaves instead of 7 (``clkbuf_leaf_781`` from 3.003 to
about 2.540 ns, ``clkbuf_leaf_764`` from 2.890 to about 2.527 ns), the
reroute ended with no routing violation and no antenna pin, and the clock
report on the result read::

    clk  6837 sinks  2.226 to 2.888 ns  skew 0.661 ns  PASS
    PASS clk insertion delay: 3.025 ns from the clk port to u_core.u_nand.read_byte[2]$_DFFE_NP_/CLK (limit 3.5 ns)

.. image:: route_r20.png

The picture is r20's routed database before the ECO
(``scripts/layout_png_def.py`` on its DEF, cells and macros as LEF
abstracts). r19 has none, since its make ended before the final GDS.

What went unchecked
-------------------

The final stage, the chip GDS, the views and their model check, the full
sign-off (DRC, LVS, IR drop, equivalence, gate-level MBIST) and the own
checks did not run for r19. The clock checks above ran on the routed
database before the ECO, by hand.
