Release 1.1 candidate: run r21
==============================

Run r21 is one ``make signoff`` of commit ac439a4 from a clean clone of main
with an empty ``build/``, started at 11:37:53 UTC on 2026-12-27 on 8
threads. It carries the flow of run r20 (capture registers clocked earlier
at the tree stage, commit d3a2466) and the ECO of b2a6367, 65cd4e1 and
f0b3ddf (the route stage's buffer step in the ECO's reroute, clock pins left
to it, leaves moved only onto a net with a pin within 200 um). Its tree and
routed databases equal r20's byte for byte (sha256 of ``4_cts.odb``
c5eaa8631c0aaf31, of ``5_route.odb`` 7b15c289cfde1f3e), so its ECO input is
r20's.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, placement
     - 43, 79, 428
     - as r16
   * - tree
     - 243
     - as r20
   * - global route and its repair
     - 795
     - no overflow; 6 core pins over a limit at the end on the stage's own
       estimate
   * - detailed route and antenna step
     - 3,178
     - no violation; 64 diodes taken off 12 nets over the fanout limit, then
       2, 2 and 1 pins buffered, no antenna pin left
   * - ECO
     - 3,237
     - see below
   * - final
     - 354
     - report and GDS of the ECO's database

ECO input against release 1.0
-----------------------------

Timed by ``flow/eco_timing.tcl`` and ``flow/eco_timing_modes.tcl`` on the
routed database, one corner a session, with sign-off's cut resistances and
capacitance scale::

    eco timing of 5_route at the slow corner:
    worst slack max 0.026
    worst slack min 0.247
    setup and recovery endpoints over: 0
    hold and removal endpoints over: 0
    pins over max slew core: 9
    pins over max capacitance core: 1

.. list-table::
   :header-rows: 1

   * - Target at the ECO's input
     - r14 (release 1.0)
     - r21
     - Verdict
   * - setup at the slow corner within 0.1 ns of zero, every mode
     - -0.993 ns (27 endpoints)
     - +0.026 ns in func and mbist, +1.532 ns in shift and capture
     - met
   * - hold at the fast corner within 0.05 ns of zero
     - not read
     - +0.059 ns in every mode
     - met
   * - no core pin over its slew, capacitance or fanout limit
     - 6 / 9 / 41
     - 9 / 1 / 0, all on one net
     - missed

The one net (``net15523``) is driven by ``fanout15524``, a ``sg13g2_buf_1``
at (1,550, 1,599) um whose loads stand at (2,010, 1,030 to 1,047) um and
(1,988, 1,580) um, about 1 mm of wire and 0.42 pF against 0.30 pF. Its four
antenna diodes add little; the wire is the load. The global route stage made
it, and the stage's own estimate already read it over at the end of the
stage (``scripts/path_causes.tcl`` on r21's ``5_1_grt.odb``: 0.37 pF against
0.30 pF). The stage's last ``repair_design`` reported 10 slew and 2
capacitance violations and changed no cell, and the timing repair after it
is followed by no electrical repair. The ECO's electrical step sized the
driver up in round 1 (``sg13g2_buf_2``).

Slack by stage, in ns at the slow corner for setup and the fast corner for
hold. Global route is the flow's estimate with both corners loaded
(``scripts/path_causes.tcl``), without the NAND paths, whose generated clocks
that session misreads; the ECO's input and the final database are timed one
corner a session on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - r14
     - r21
   * - global route end, setup
     - -0.086
     - +0.014 (bank 0 read capture)
   * - global route end, hold
     - -0.168
     - +0.100
   * - ECO input, setup (every mode)
     - -0.993
     - +0.026
   * - ECO input, hold (fast)
     - not read
     - +0.059
   * - ECO input, electrical (slew / capacitance / fanout)
     - 6 / 9 / 41
     - 9 / 1 / 0
   * - final, setup (slow, func and mbist)
     - +0.058
     - +0.054
   * - final, hold (fast)
     - +0.051
     - +0.059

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
     - 4 (340 s)
     - +0.026
     - +0.059
   * - clock pass 2
     - ``clkbuf_leaf_771`` moved up the tree
     - 2 (315 s)
     - +0.026
     - +0.059
   * - round 1
     - ``fanout15524`` to ``sg13g2_buf_2``, 3 buffers added in the setup
       repair; 1 hold buffer
     - 22 and 5 (612 s)
     - +0.054
     - +0.059
   * - rounds 2 and 3
     - none
     - 0 (260 s and 254 s, routed again as a whole)
     - +0.054
     - +0.059
   * - electrical
     - none
     - 0 (223 s)
     - +0.054
     - +0.059

At the end of the ECO no core pin was over its slew or capacitance limit,
and the pad pins (34) are held by sign-off to their tables' range. The same
ECO, run beforehand on r20's routed database in a build folder of its own on
4 threads, made the same moves and changes and gave the same slacks
(4,962 s), and the project's clock report on its result read ``clk`` skew
0.584 ns (limit 0.7 ns), insertion 3.025 ns (limit 3.5 ns) and the capture
registers 0.53 to 0.54 ns after the median.

Trial r22a: drivers sized up at the end of global route
--------------------------------------------------------

The global route stage's last ``repair_design`` reported 10 slew and 2
capacitance violations and changed no cell, and the stage ended with 6 core
pins over a limit on its own estimate. Trial r22a took r21's tree database
(same sha256) through the stage with one more step at its end: the driver of
each pin still over its slew or capacitance limit takes the next size of its
cell, as in the ECO's electrical step (for the trial its procedure was moved
from ``flow/eco.tcl`` into a file that both stages read; neither change is on
main). It ran in a build folder of its own on 4 threads beside r21's
sign-off. The step sized up 6
drivers (``fanout15524`` to ``sg13g2_buf_2`` and five ``sg13g2_buf_8`` wire
buffers to ``sg13g2_buf_16``) and left 4 pins over on the estimate, the
data inputs of bank 5, 450 um from their ``sg13g2_buf_16`` drivers. At the
ECO's input::

    worst slack max -0.039
    worst slack min 0.230
    pins over max capacitance core: 2

    fanout15563/X                           0.30    0.30   -0.00 (VIOLATED)
    fanout15555/X                           0.30    0.30   -0.00 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Target at the ECO's input
     - r21
     - r22a
   * - setup at the slow corner within 0.1 ns of zero
     - +0.026 ns
     - -0.039 ns (``shift_select[12]``)
   * - hold at the fast corner within 0.05 ns of zero
     - +0.059 ns
     - +0.050 ns
   * - slew / capacitance / fanout core pins
     - 9 / 1 / 0
     - 0 / 2 / 0

The one net of r21 was mended, and two drivers whose loads the bigger wire
buffers raised were left at the limit. Its ECO ran its clock passes and
round 1 (setup +0.060 ns, 2 buffers added, 1 pin swap) and then stopped in
round 2's setup repair, on the first move that it tried::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
     4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin
    Error: eco.tcl, 371 child killed: segmentation violation

Run again on the same round-1 database, the session stopped the same way
with ``-skip_pin_swap`` (in a size-up move, through ``dbInst::swapMaster``)
and with every net's global route guides cleared after loading. Round 1's
session made the same kind of moves on another database without fault, and
r21's rounds 2 and 3 tried none. The cause was not found, so an ECO round
that repairs setup on a routed database of its own can stop the make. This
is listed as a weakness of the ECO.

Trial r22b: the same step with the stage's repair margin
--------------------------------------------------------

Trial r22b repeated r22a with the step that ``flow/global_route_repair.tcl``
now carries: the driver of each pin over its limit or within the stage's 25%
repair margin of it (``SLEW_MARGIN``, ``CAP_MARGIN``) takes the next size,
clock nets are left out, no buffer is added beside a driver of the largest
size, and the step repeats until no driver changes. On r21's tree database,
on 4 threads, it sized up 16 drivers in its first pass (seven wire buffers
to ``sg13g2_buf_16``, nine ``sg13g2_buf_1`` to ``sg13g2_buf_2``, among them
``fanout15524``, ``fanout15555`` and ``fanout15563``) and none in its second;
the stage took 667 s and ended with 4 pins over on its estimate, the bank 5
data inputs. Detailed routing ended with no violation and the antenna step
with no pin left (62 diodes taken off 10 nets, 10 pins buffered in one
round), in 3,643 s. At the ECO's input every target was met::

    eco timing of 5_route at the slow corner:
    worst slack max 0.100
    worst slack min 0.254
    pins over max slew pads: 34
    pins over max capacitance pads: 34

.. list-table::
   :header-rows: 1

   * - Target at the ECO's input
     - r14
     - r21
     - r22b
   * - setup at the slow corner within 0.1 ns of zero, every mode
     - -0.993 ns
     - +0.026 ns
     - +0.100 ns in func and mbist, +1.570 ns in shift and capture
   * - hold at the fast corner within 0.05 ns of zero
     - not read
     - +0.059 ns
     - +0.054 ns in every mode
   * - slew / capacitance / fanout core pins
     - 6 / 9 / 41
     - 9 / 1 / 0
     - 0 / 0 / 0

The step's report was read with its full length only after this trial
(the trial listed the 5,000 pins nearest their limits). The stage run again
with the full list, on 4 threads, sized the same 16 drivers, and the sorted
list of its instances, masters, locations and connections equalled the
trial's; detailed routing was not run again on it. r22b's ECO ran on 8
threads in its build folder in 2,152 s: the clock passes moved the same three
leaves as r21's, round 1 added 2 buffers and resized 1 cell in the setup
session (setup +0.100 ns) and added 1 hold buffer (+0.054 ns), and rounds 2
and 3 and the electrical step changed nothing, so the setup repair that
stopped r22a tried no move. The clock report on its result, at the slow
corner in every mode, passed 7 of 7: ``clk`` skew 0.598 ns, ``hclk`` 0.381,
``rclk`` 0.201, ``tck`` 0.374, ``nclk`` 0.172 ns, insertion 3.066 ns at
``read_byte[2]``, the capture registers +0.56 ns from the median, hold
buffers 3.28% and utilization 52.95%. The final stage, the views, the full
sign-off and the other own checks did not run on r22b.

End of the make
---------------

The views stopped at the model check of the slow corner::

    Error 340: archerfish_chip_model.sdc line 1, cannot open 'build/views/archerfish_chip_model.sdc'.
    make[1]: *** [flow/views.mk:132: build/views/readback/model_slow_1p08V_125C.log] Error 1

``make signoff`` exited with status 2 at 14:09:23 UTC, 2 h 31 min after it
started, and the checkout was left unmodified (``git status --porcelain``
empty). GNU make chose the generic readback rule for the model check's log,
since all of that rule's prerequisites existed, over the model rule, whose
flat-timing log had yet to be made; the model check had passed before only
in a build whose flat logs were already there. Commit 13d10fc makes the
flat, model and readback logs static pattern targets. r21 gives no sign-off
verdict of its own.

The same clone was then checked out at 13d10fc and ``make signoff`` run
again at 14:12 UTC. Every flow stage was kept by its key, the chip GDS was
made again and the views were built and read back:

``make signoff`` then ran the full sign-off and the own checks and exited
with status 2 at 16:40:46 UTC::

    SIGNOFF FAIL archerfish (not signed off): 27 passed; failed: crossings; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  crossings    15 of 18 items passed, 196 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_host_cdc.write_bin[2] (hclk) to u_core.u_host_cdc.u_write_sync.sync_meta[2] (clk)
    PASS  drc          3 of 3 items passed, 7120 s

Synthesis kept the top bit of the host queue's write pointer, which
``write_bin`` and ``write_gray`` share, as ``write_bin[2]``; release 1.0's
netlist had kept the other name, which the crossing list gives. Commit
b930e0e lists both names under the same reason, and ``signoff run --only
crossings`` with it on r21's final database passed 18 of 18. The other
checks, against release 1.0 (r14):

.. list-table::
   :header-rows: 1

   * - Check
     - r14
     - r21, continued
   * - setup, slow, func and mbist
     - +0.058 ns
     - +0.054 ns
   * - setup, shift and capture
     - +1.199 ns
     - +1.532 ns
   * - hold, fast
     - +0.051 ns
     - +0.059 ns
   * - DRC, LVS
     - no marker, 27 of 27
     - no marker (7,120 s), 27 of 27
   * - IR drop, at 1.25 times the MBIST power
     - 0.64%
     - 0.51% worst rail, 0.64%
   * - electrical, clocks (clock-pin slew at typical)
     - 37 of 37, 56 of 56 (72 ps)
     - 37 of 37, 56 of 56 (82 ps)
   * - equivalence, gate-level MBIST, bench
     - 6 of 6, 16 of 16, 14 of 14
     - 6 of 6, 16 of 16, 14 of 14
   * - coverage, mutants
     - 98.95% and 97.78%; 28 of 30 and 20 of 20
     - 98.95% and 97.78%; 28 of 30 (the same two survivors) and 20 of 20

Every own check passed in the same make, and each bad twin failed::

    XCHECK PASS: no control output unknown after reset
    SCAN PASS: 8 chains and the NAND outputs, 2430 shift clocks at 25 MHz
    clock checks: 15 passed, 0 failed
    clock checks on spoiled inputs: 4 failed as they must, 0 did not
    PASS tm2_spacing: every line wider than 5 um keeps 5 um over runs longer than 50 um
    CHAIN PASS: build/views/scan_chains.txt equals doc/scan_chains.txt below the header
    model: slow_1p08V_125C: 131 arcs on 58 of 58 signal pins
    model: slow_1p08V_125C: every figure within 0.005 ns of flat timing
    model-check failed both spoiled models, as it must

The power feed points equalled the configuration's, and the check without
the north VDD strap failed. The clock checks read, at the slow corner in
every mode, ``clk`` skew 0.584 ns, ``hclk`` 0.420, ``rclk`` 0.203, ``tck``
0.374 and ``nclk`` 0.172 ns (limit 0.7 ns), ``clk`` insertion 3.025 ns at
``read_byte[2]`` (limit 3.5 ns), the capture registers 0.53 to 0.54 ns after
the median, hold buffers 3.28% of the cell area, the strobes at least
12.364 ns low and 10.560 ns high, and 52.95% utilization. The scan chains
hold 958 or 959 registers each (r14: 938), since every MBIST collar keeps its
own registers. The model check's largest difference between an arc and flat
timing was 0.1 ps at every corner, with its tolerance at 5 ps.

The make left one file of the checkout modified: the sign-off's
``--record`` rewrote ``runs/signoff.csv`` with r21's figures (excepted
endpoints 7,666 to 7,990, setup +0.058 to +0.054 ns). The figures are now
committed, and ``make signoff`` compares with the file instead of rewriting
it (8408f2a), so that a release run leaves the checkout as it found it.

.. image:: route_r21.png

The picture is r21's final GDS before seal ring and fill (``make
layout-png``).

What went unchecked
-------------------

No clean ``make signoff`` of one commit has run to its end for release 1.1:
r21 stopped in the views, and the figures above come from the same clone
continued at 13d10fc, with the crossing list of b930e0e tried on the
crossings check alone. The record check was not applicable in that run
(``--record``), and the comparison that ``make signoff`` now makes has not
run. The views' readback and the model check ran on r21's final database
only. The global route step of r22b, now on main, has been run to the ECO's
end and the clock report only; no final database, sign-off or own check of
that flow exists. The OpenROAD fault that stopped r22a's ECO was not
explained, and an ECO round whose setup repair tries a move can meet it.
