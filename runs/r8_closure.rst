===================
Closure run r8
===================

Run r8 is ``make signoff`` from a clean clone of commit 8b70740, started with
an empty ``build/`` and the flow on 8 threads. It carries the RTL change of
bc13724 and the flow changes listed below. Run r7d tried the new ECO stage on
the routed database of run r7c before r8 reached its own.

What changed since r7
=====================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - fill line set to ones per 64-bit segment through its own registers,
       a cycle after the map response (RTL)
     - r7 sign-off: setup -0.126 ns on 11 fill-line endpoints
   * - one-hot word select register per byte lane of the read response,
       decoded a stage ahead (RTL)
     - r7c sign-off: setup -0.334 ns from the word select to the response
       register
   * - the ``nclk`` clock mux's test input taken from the ``clk`` tree net
       that brings the 21 ``nclk`` registers to the ``clk`` median
       (``flow/clock_edges.tcl``)
     - r7: ``clk`` skew 0.923 ns in ``shift`` and ``capture`` at the slow
       corner
   * - the ECO sizes each slew or capacitance driver on the extraction, or
       puts a ``sg13g2_buf_4`` beside it where no larger cell exists,
       before repair_design; changed nets estimated with the correlated
       wire values at the slow corner; one more electrical step after the
       last round (``flow/eco.tcl``)
     - r7c: the ECO's repair found 5 slew and 11 capacitance pins, judged
       them met on its own estimates, and sign-off found 5 and 2
   * - no global-route derate on Metal4 to TopMetal2
       (``flow/fastroute.tcl``)
     - r8's first global route did not converge (below)
   * - registers more than 150 um from their clock buffer get a buffer of
       their own (ba7d7c6), supply straps drawn as strips of at most 28 um
       (47fdbfd, 92570ae), one moved leaf per net in the ECO's clock balance
       (3dca6ea)
     - r7 sign-off: clock-pin slew 247 ps, DRC Slt.c and TV2 at the straps,
       and r7c's clock balance

Run r7d, the ECO on r7c's routed database
=========================================

The ECO of commit 222f261 ran on r7c's routed database in r7c's work tree
(old RTL, 8 threads), to check the new steps before r8 reached them. The
first try stopped in the setup step with ``EST-0104 inconsistent parasitics
state``, because cells resized in the database before repair_design leave the
resizer's parasitics stale; they are now estimated and read again (222f261).
The sizing had also looked at one pin per item, since the check lists one
without ``-max_count``. On the ECO's own timing, one corner a session:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Core slew / capacitance pins, slow
   * - r7c, after its third round
     - -0.334
     - +0.051
     - 5 / 2
   * - r7d, input to round 1 (after the clock balance)
     - -1.403
     - -0.283
     - 16 / 2
   * - r7d, after round 3
     - -0.021 (1 endpoint)
     - +0.051
     - 0 / 0
   * - r7d, after the electrical step
     - -0.021
     - +0.051
     - 0 / 0

In round 1 the setup step buffered 12 drivers (nine hold buffers, a ``nand3_1`` and an ``a22oi_1`` driving 360 to 490 um, a
``nor2_2`` at 333 fF) and sized two. The electrical step found nothing left to
change. No sign-off ran on r7d.

Attempts that did not stay
==========================

The first start of r8 stopped in the tree stage with ``STA-0103``: with the
flow's two corners loaded, ``report_dcalc`` needs a corner, and the new nclk
step now names the slow one (15a5926). The second start was stopped by hand
before its ECO, once r7d had shown the ``EST-0104`` stop.

The third start stopped at global route: after 30 extra iterations it had
6,399 overflow, 5,989 of it on TopMetal2 (r7: none, after 12 extra
iterations). The same placement was routed again on its own, 4 threads a
try::

    as run (15% derate on Metal4 to TopMetal2)     6,399 overflow
    pad straps' TopMetal1/2 strips removed            143
    no TopMetal2 keep-out bands at all                  0
    no derate on TopMetal2 only                    not converged after 25 extra iterations
    no derate on Metal4 to TopMetal2                    0, after 5 extra iterations

The 2-D congestion sat at the west pin edges of banks 4 to 7 (x 1,650 um,
y 970 to 1,520 um), and the layer assignment pushed it onto TopMetal2, whose
keep-out bands beside every wide supply line already take 35% of its
capacity. The derate on the upper layers was dropped (8b70740).

Run r8
======

Global route had no overflow after 4 extra iterations.

.. list-table::
   :header-rows: 1

   * - Stage (the flow's own timing)
     - Setup (ns)
     - Hold (ns)
     - Slew pins
     - Capacitance pins
   * - placement repair (r7)
     - -4.932 (-5.658)
     - -0.681 (-0.679)
     - 32 (32)
     - 32 (32)
   * - clock tree (r7)
     - -3.491 (-4.118)
     - -3.196 (-3.163)
     - 35 (35)
     - 34 (34)
   * - global route (r7)
     - -0.554 (-0.799)
     - +0.021 (-0.208)
     - 34 (55)
     - 34 (36)

The counts include the pads' bond pins facing the board. The tree stage
moved the ``nclk`` test input to a level-2 net for 3.602 ns against a
``clk`` median of 3.629 ns on its estimates, and gave 12 nets' far registers
a buffer of their own.

Detailed routing did not converge, and the run was stopped by hand in its
18th iteration, after two hours of routing. Violations after each
iteration, against r7's::

    iteration      0      3      6      9     12     15     16     17
    r8        23,031  1,277    943    769    440    256    247    761
    r7        21,627    991    490    328     48     20 (end at 16)

The progress report of iteration 15 puts 209 of its 256 markers in one
place, x 1,900 to 2,200 um, y 700 to 1,000 um, over bank 7: shorts and
spacing on Metal4 (147), TopMetal1 (49) and Metal5 (43) between the
``bist_dout`` nets of bank 6, which run from the bank's pin edge at
x 1,644 um across bank 7 to their loads south of it::

    violation type: Short
        srcs: net:u_core.bist_dout\[427\] net:net15103
        bbox = (2061.7600, 855.9800) - (2063.4000, 857.6200) on Layer TopMetal1

Without the derate, global route gave the layers over the macros, where
the grid's straps take much of Metal4 to TopMetal1, more capacity than the
detailed router finds there. Two placements of the derate were then routed
from r8's clock-tree database on 4 threads each, globally and in detail::

    derate on Metal4 to TopMetal2   global route                  detailed route
    8% on every upper layer         0 overflow, 24 extra iter.    0 violations after 14 iterations (17 min)
    15% over the macros only        capacities read wrongly       stopped
    15% on Metal4, Metal5 only      0 overflow, 10 extra iter.    stopped after 2 iterations

Violations after each iteration with 8%: 17,512, 4,361, 4,127, 314, 181,
96, 43, 35, 30, 29, 22, 9, 9, 0. The flow keeps 8% on the upper layers
(cb02a1f). The region derate over the macros gave capacities a hundred
times too large and was not used. Run r9, ``make signoff`` of cb02a1f from a
clean clone, was started after that; it is recorded below.

Run r9
======

Run r9 placed and built its tree (setup -3.332 ns and hold -3.170 ns after
the tree stage on the flow's estimates; the ``nclk`` test input at 3.638 ns
against a ``clk`` median of 3.636 ns) and stopped at global route after 30
extra iterations with 6,654 overflow, 6,199 of it on TopMetal2 and 453 on
TopMetal1. The derate also steers the routability passes of global
placement, so r9's placement is not r8's, and the 8% that routed r8's
placement cleanly did not route r9's. The 2-D overflow sat at the same place
as r8's first try, four cells at x 1,649 um, y 979 to 1,073 um: the west
entrance of the channel between banks 6 and 7, where the data, mask and
address nets of both banks turn in. The layer assignment then spilled onto
TopMetal2, which has few tracks left between its keep-out bands.

Global route on these placements is therefore marginal in that one channel,
and a derate setting that routes one placement need not route the next.
Signals were then kept off TopMetal2, which carries only the grid and the
``clk`` trunk, with 8% on Metal4 and TopMetal1. From r9's clock-tree
database on 4 threads, global route ended with no overflow after 16 extra
iterations and detailed route with no violation after 14 iterations
(18 minutes)::

    iteration   0      1      2    3    4    5    6    7   8   9  10  11  12  13
    violations  18,753 4,521 4,057 370 210 147 117 100 73 64  14   9   9   0

The flow routes signals on Metal2 to TopMetal1 since 31449b8. That setting
has routed r9's placement only; a full run with it, whose own placement it
steers, comes next.

Run r10, ``make signoff`` of 4946b17 from a clean clone, placed and then
stopped in the tree stage: the register nearest the ``nclk`` mux was an
``nclk`` register (``wp_n``), whose tree has no ``clk`` arrival, so the walk
up the ``clk`` tree found no net. Since 74230ef the walk starts from the
nearest ``clk`` register outside the ``nclk`` tree; the tree stage then
passed on r10's placement (``nclk`` registers at 3.612 ns against a ``clk``
median of 3.615 ns). Its global route, run next in the same work tree on
r10's own placement, ended with no overflow after 11 extra iterations.
Detailed routing and the rest of the run were not reached in the session.

What was not run
================

No run of this session reached a routed layout, so there is no new layout
picture; the last is that of run r7 (``runs/route_r7.png``).

No sign-off ran on r7d, r8 or r9, so the DRC of the strap strips, the
clock-pin slew with the far-sink buffers, the ``nclk`` registers' skew in
test mode and the slack and electrical items with the new RTL and ECO have
not been checked on a routed, filled chip. The bench, mutants and coverage
ran on the RTL of bc13724: bench 13 of 13 (``bench_page_cycles`` 6,236,
``bench_hit_hclk`` 7), mutants 27 of 30 and 20 of 20 (survivors host_live,
dirty_set_q[3] and running), coverage 98.9% of lines and 97.7% of branches;
CI passed on a clean clone of ed65b87 with an empty HOME (4 passed, 0
failed). Equivalence of the new RTL with a netlist was not run.
The host port's change of 0a9c383 came after r9 and has been through the
bench (14 of 14 with ``alone`` in the list), mutants (28 of 30, 20 of 20)
and coverage (98.95% and 97.78%) only; no netlist of it was simulated.
