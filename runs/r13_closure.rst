=======================
Closure runs r11 to r14
=======================

Runs r11 to r14 are ``make signoff`` from clean clones, each started with an
empty ``build/`` and the flow on 8 threads. They carry the RTL of 0a9c383
and the flow of run r10 with signals kept off TopMetal2 at global route
(31449b8). r11 and r12 stopped in detailed routing. r13 was the first run
since r7 to reach sign-off. r14 carries the fixes that r13's sign-off asked
for and gave SIGNOFF PASS.

Runs r11 and r12, routing with signals off TopMetal2
====================================================

Run r11 is ``make signoff`` from a clean clone of e4bbd48. Its flow reached
global route in 15 minutes with no overflow after 11 extra iterations, and
detailed routing stopped before its first iteration::

  [ERROR DRT-0155] Guide in net net11388 uses layer TopMetal2 (14) that is
  outside the allowed routing range [Metal2 (4), TopMetal1 (12)] with via
  access on [Metal1 (2)].

The global router had left 57 signal nets with TopMetal2 guides although
``flow/fastroute.tcl`` gives signals Metal2 to TopMetal1: short horizontal
hops at the west entrance of the channel between banks 6 and 7 (x from 1,627
to 1,706 um), where TopMetal1 runs vertical and Metal5 was full, and a few
longer runs. A global route of r11's clock-tree database on its own showed
the same (58 nets), so it is not an effect of the incremental reroutes. A global
and detailed route of r11's database in one session stopped the same way,
while the experiment on r9's placement (runs r8 to r10) had met no such
guide. Since 13aebc2 the detailed
route stage (``flow/detail_route_setup.tcl``, also in the ECO's reroute)
gives signals the range up to TopMetal2, and the router keeps to the guides.

Run r12 (13aebc2, clean clone) passed that point and stalled in detailed
routing: 27,148 violations after the first iteration, 253 after ten, and
between 296 and 301 from iteration 27 on, all but one of them shorts. They
lay on three nets (``u_core.bist_dout[378]``, 120;
``u_core.u_mbist.g_wide[5].u_collar.mismatch[7]``, 100; the write strobe
gate's clock ``u_core.u_nand_phy.u_we_gate.gclk``, 77) against the pad
cells, the bond pads and the pad ring's IOVDD and IOVSS buses on the east
edge (x from 2,500 to 2,750 um). Their guides ran out of the core over the
pad cells on Metal4 to TopMetal2, since the global router counts the tracks
there as free. r12 was stopped in iteration 37. Since 2462512 the global
router gets no capacity on any layer from 25 um outside the pad cells' inner
edge to the die edge (``flow/pad_ring_keepout.tcl``, in the global route
stage, the floorplan's judging route and the ECO's reroute). The core-side
pins of the pad cells reach at most 22 um into them. On r12's clock-tree
database the global route then ended with no overflow, no guide more than
50 um outside the core (27 on 3 nets before) and 56 signal nets with short
TopMetal2 hops.

The router finds clock nets from the timing graph: with the SDC loaded it
reported 1,935 of them although ``flow/clock_layers.tcl`` had left only the
``clk`` trunk marked, and 349 clock nets had TopMetal2 guides in r11. The
tree's nets therefore route on the clock layers, as in r7.

Run r13
=======

Run r13 is ``make signoff`` from a clean clone of 3ad9875, which adds the
pad ring keep-out and the bench's faster build to r12. Before its sign-off
step started, the clone was brought to af37c44, which changes only
``signoff/pending``: the rows that r13's ECO and the clock checks on its
second ECO round had shown met were taken out. No flow stage reads that file,
so every stage's key and result stayed those of 3ad9875.

The flow's placement and clock tree were those of r10 to r12 (the same
database checksums). Global route had no overflow after 11 extra
iterations and no guide more than 50 um outside the core. Detailed routing
reached no violation in its 21st iteration, and three rounds of antenna
repair (140, 7 and 4 nets) ended clean, in 36 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing; ECO: extracted, one corner a session)
     - Setup, slow (ns)
     - Hold (ns)
     - Core slew / capacitance / fanout pins
   * - global route (flow's estimates, both corners)
     - -1.801
     - -0.091
     - 3 / 0 / 21
   * - ECO input, after the clock balance (0 leaves moved)
     - -0.833 (14 endpoints)
     - -0.104 (slow), -0.107 (fast, 5 endpoints)
     - 4 / 6 / 32
   * - ECO round 1
     - -0.153 (2 endpoints)
     - +0.036 (fast)
     - 0 / 0 / 5
   * - ECO round 2
     - +0.071
     - +0.036 (fast)
     - 0 / 0 / 0
   * - ECO round 3 and the electrical step
     - +0.071
     - +0.039 (fast), +0.178 (slow)
     - 0 / 0 / 0

The global route counts exclude the 34 pad pins facing the board. The
fanout pins came from the global route stage's repair_timing, which removed
26 buffers and left their drivers with up to 51 loads (the read capture
registers of bank 1 among them). The ECO's repair_design split them again.
The worst path at the ECO's input ran from
``u_core.u_mbist.g_wide[9].u_collar.compare_data`` to the mismatch flags of
bank 6's collar: synthesis keeps one register for the identical compare,
expected-data and macro-input registers of the ten wide collars, so the
collar registers that the plan puts at each macro are one set that fans out
across the chip. The ECO met it, and the merge is listed as a weakness
below.

Sign-off of r13
---------------

The sign-off ran with 8 jobs in 6,154 s, DRC the longest check::

    PASS  bench        14 of 14 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 80 s
    FAIL  crossings    14 of 18 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 304 s
    PASS  electrical   37 of 37 items passed, 492 s
    PASS  slack        75 of 75 items passed, 516 s
    PASS  clocks       56 of 56 items passed, 604 s
    PASS  ir           2 of 2 items passed, 1042 s
    PASS  gatesim      16 of 16 items passed, 1311 s
    PASS  mutants      2 of 2 items passed, 1718 s
    PASS  lvs          27 of 27 items passed, 1922 s
    PASS  drc          3 of 3 items passed, 6154 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL archerfish (not signed off): 27 passed; failed: crossings;
    not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - r7 (last full sign-off before)
     - r13
   * - setup, slow corner, func and mbist (ns)
     - -0.126 (11 endpoints)
     - +0.071
   * - hold, fast corner (ns)
     - met
     - +0.039
   * - core slew / capacitance pins over, slow corner
     - 7 / 8
     - 0 / 0
   * - clock-pin slew, typical corner (ps, limit 150)
     - 247
     - 52
   * - DRC markers
     - 399 (Slt.c.TM1, Slt.c.TM2, TV2.a, TV2.b at the straps)
     - 0
   * - static IR drop at 1.25 times MBIST power (%)
     - 0.54
     - 0.64
   * - crossings
     - 18 of 18
     - 14 of 18
   * - checks passed
     - 24
     - 27

The bench ran in 38 s and the gate-level simulations in 1,311 s (r7: 2,068 s
and 3,927 s), since the bench now builds in about 20 s (3ad9875). The worst IR drop points are clock buffers near the core centre (6.15 mV at
VDD, 6.11 mV at VSS, MBIST workload of 166 mW). The rise from r7 was not
analysed.

The crossings check found three causes, none of them in the RTL:

* ``u_core.u_freelist.write_bin[8]`` and ``u_core.u_host_cdc.read_bin[2]``
  crossing in ``func`` and ``mbist``. The top bit of a binary count equals
  that of its Gray code, synthesis keeps one register for both, and this
  netlist kept the binary name for these two pointers. The list names them
  now, beside the two it already named for the same reason.
* Ten crossings in ``capture`` from ``clk`` registers to
  ``u_core.u_host.held_word`` (``hclk``). In test mode the last register of
  each chain drives ``host_ad[15:8]``, and the held beat register of
  0a9c383 reads those pads, as the other host registers in the list do. It
  is added to that entry.
* ``reset/rst_n``: the first stage of the ``rclk`` reset synchronizer was
  the last ``rclk`` register of chain 7, so it fed the lockup latch
  ``scan_lockup_7_2`` as well as its second stage. The stitcher kept a
  synchronizer's first stage only off the end of a chain. It now keeps it
  off the end of its domain's run in a chain too, by moving the nearest
  register of that run behind it (a29334b).

``signoff run --only crossings`` with the new list on r13's database passed
17 of 18 items, the reset item still failing as expected, since its
database was stitched before the fix.

Own checks of r13
-----------------

``make -k own-checks`` ran after the sign-off on the same database. Every one passed, and
every bad-input twin failed as it must::

    XCHECK PASS: no control output unknown after reset
    SCAN PASS: 8 chains and the NAND outputs, 2388 shift clocks at 25 MHz
    clock checks: 15 passed, 0 failed
    clock checks on spoiled inputs: 4 failed as they must, 0 did not
    PASS tm2_spacing: every line wider than 5 um keeps 5 um over runs longer than 50 um
    CHAIN PASS: 8 chains, 7507 registers and lockup latches

.. list-table::
   :header-rows: 1

   * - Own check
     - r7
     - r13
   * - ``clk`` skew, slow corner, func / shift and capture (ns)
     - 0.511 / 0.923
     - 0.551 / 0.551
   * - hclk, rclk, tck skew, slow corner (ns)
     - 0.493, 0.177, 0.554
     - 0.549, 0.178, 0.546
   * - ``clk`` insertion delay, slow corner (ns, limit 3.5)
     - 3.30
     - 3.36
   * - hold buffers (share of cell area)
     - 3.09%
     - 2.89%
   * - strobe pulses, worst low / high (ns)
     - 12.56 / 10.40
     - 12.54 / 10.36
   * - core utilization
     - 52.57%
     - 52.73%
   * - scan chains
     - 924 to 925 registers, 3 lockups
     - 938 registers each, 3 lockups

The 21 ``nclk`` registers now sit within 0.008 ns of each other and at the
``clk`` median in test mode, so shift and capture have the skew of func.
The power feed points printed from the final database equalled the
configuration's ten. The chain listing that ``make chain-order`` wrote for
r13 was not taken into the repository: ``doc/scan_chains.txt`` and the test
note still give run r7's chains.

Run r14
=======

Run r14 is ``make signoff`` from a clean clone of a29334b, started while r13's
sign-off ran. The new stitch order left no synchronizer's first stage at the
end of a domain's run. Global route had no overflow after 12 extra
iterations, and detailed routing reached no violation in its 14th iteration
(35 minutes on 8 threads). Antenna repair left one scan net,
``u_core.u_store.din_q[1][127]`` into ``din_q[0][249]/SCD``, over the ratio on
Metal2 (384 against 200) through its rounds, so each of the ECO's reroutes
ran its full number of repair rounds, about 20 minutes a reroute against 3
to 4 in r13. The ECO's last reroute cleared it (its antenna report lists no
violation), and the ECO took 86 minutes in all.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing; ECO: extracted, one corner a session)
     - Setup, slow (ns)
     - Hold (ns)
     - Core slew / capacitance / fanout pins
   * - global route (flow's estimates, both corners)
     - -0.930
     - -0.168
     - 0 / 0 / 38
   * - ECO input (read response register ``rsp_data[31]`` worst)
     - -0.993 (27 endpoints)
     - -0.199 (slow, byte-mask inputs of bank 3)
     - 6 / 9 / 42
   * - ECO round 1
     - +0.061
     - +0.024 (fast)
     - 1 / 1 / 11
   * - ECO round 3 and the electrical step
     - +0.058
     - +0.051 (fast), +0.187 (slow)
     - 0 / 0 / 0

The project's own checks were run by hand on r14's final database
(``make -k own-checks`` in a checkout of a29334b whose ``build/flow`` is
r14's) while its sign-off ran, and every one passed, each bad twin failing::

    XCHECK PASS: no control output unknown after reset
    SCAN PASS: 8 chains and the NAND outputs, 2388 shift clocks at 25 MHz
    clock checks: 15 passed, 0 failed
    PASS tm2_spacing: every line wider than 5 um keeps 5 um over runs longer than 50 um
    CHAIN PASS: 8 chains, 7507 registers and lockup latches

Skew at the slow corner, worst mode: ``clk`` 0.507, ``hclk`` 0.601, ``rclk``
0.285, ``tck`` 0.553 and ``nclk`` 0.010 ns; ``clk`` insertion 3.408 ns; hold
buffers 3.08% of cell area (1,814 cells); strobes 12.47 ns low and 10.42 ns
high at worst; 52.73% of the core for cells and macros.

Sign-off of r14 ran with 8 jobs; its SIGNOFF line and the main checks::

    PASS  bench        14 of 14 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  crossings    18 of 18 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 149 s
    PASS  electrical   37 of 37 items passed, 481 s
    PASS  slack        75 of 75 items passed, 504 s
    PASS  clocks       56 of 56 items passed, 1040 s
    PASS  gatesim      16 of 16 items passed, 1365 s
    PASS  ir           2 of 2 items passed, 1392 s
    PASS  lvs          27 of 27 items passed, 1716 s
    PASS  mutants      2 of 2 items passed, 1723 s
    PASS  drc          3 of 3 items passed, 6113 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS archerfish: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - r13
     - r14
   * - setup, slow corner, func and mbist (ns)
     - +0.071
     - +0.058
   * - hold, fast corner (ns)
     - +0.039
     - +0.051
   * - crossings
     - 14 of 18
     - 18 of 18
   * - IR drop at 1.25 times MBIST power (%)
     - 0.64
     - 0.64
   * - clock-pin slew, typical corner (ps)
     - 52
     - 72
   * - verdict
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF PASS, 28 passed

Run r14's ``make signoff`` had started its own checks when this record was
written; the figures above come from the run by hand on the same database.
Release 1.0 is commit a29334b with this run.

Weaknesses and what was not checked
===================================

* The ten wide MBIST collars share one set of macro-input, compare and
  expected-data registers, because synthesis merges identical registers.
  The plan places these registers at each macro. r13 met timing with them
  merged, after the ECO had mended -0.833 ns on that path. ``(* keep *)`` on
  the collars' ``always_ff`` blocks keeps one set a collar (checked on a
  small case in Yosys); it is an RTL change and has not been made.
* ``flow/clock_layers.tcl`` unmarks every clock net but the ``clk`` trunk
  before global route, but the router finds the clock nets again from the
  timing graph (1,935 in r13), and 349 of them had TopMetal2 guides in r11,
  so much of the tree routes on the clock layers. Its comment says otherwise and has not been
  changed, since any change to a flow file changes the stage keys of a run.
* The global route stage's repair_timing removes buffers without regard to
  fanout (21 pins over 8 in r13, up to 51 loads); only the ECO mends them.
* The antenna repair after detailed routing leaves a net over the ratio
  when a diode beside the pin does not cure it (r14: one scan net); only the
  ECO's reroutes cleared it, at about 20 minutes a reroute.
* The pending rows ``views_liberty`` and ``host_port_reset_window`` stand as
  before.
