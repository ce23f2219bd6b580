=====================================================
Run r24: release 1.2's ECO on release 1.1's database
=====================================================

Run r24 is the trial of release 1.2's functional ECO, made before the
release commit. It is not a release run. Its base was run r23's build of
release 1.1, copied into a clone of the work branch, so that ``make``
kept every stage of the base flow (their content keys were unchanged), and
``make eco1`` then built the patched copy, synthesized it, compared the
netlists, ran the ECO stage, the final report and the chip GDS with seal
ring and fill, and wrote the hand-off views. ``ECO1_PATCHES`` was set to the
RTL patch alone for the first passes and to both patches for the last; the
bench patch changes no layout.

The first passes, which moved reset pins but copied no cone, ran the ECO
scripts of commit 6a14068 through to the chip GDS and views. The pass with
the copied cones ran the edit and its route from commit 4089282, and its
repair rounds were resumed from the routed edit (``ECO1_RESUME``) with the
scripts as they stood in commits 845133f to 84d8424, each fix described
below. The picture is the first passes' chip GDS.

.. image:: route_r24.png

The change
==========

``eco/netlist_diff.py`` compared release 1.1's synthesized netlist with the
patched RTL's::

  netlist_diff: 7755 and 7764 registers, 7993 data pins compared on 512 random values; 9 new registers,
  101 reset pins moved, 51 data pins changed, 680 gates copied, 179 pins connected

The nine new registers are the four delay stages of each ``clk``-side settle
chain and ``creq_op[0]``, which synthesis had merged with ``last_op[0]``
while both had the ``rclk`` reset. The 101 moved reset pins are the second
stages of the five live and ready synchronizers, the ring's request toggle
and fields and the core's answer toggle and data. Five registers that the two
syntheses named after different nets of a merged pair were matched by their
nets. The 51 data pins are ``cack_data`` (48), ``ring_op[0]`` and the two
settle stages that now read the delay chains.

The first passes compared the state-machine registers on valid one-hot codes
only and so copied no cone for ``cack_data``. Sign-off's equivalence then
failed on those 48 registers (``48 of 7764 registers' next states differ
from the synthesised netlist``): the two syntheses fill the unused codes of
the ring agent's one-hot state differently. The comparison now copies every
cone that differs on any value, 680 gates.

The ECO stage
=============

The edit step added the nine registers as scan flops, the 680 gates and 17
buffers that take the moved reset pins in groups of up to eight from the
nearest net of their new reset, and swept 407 cells left without load: the
two ``core_clk`` tree buffers of the pending row and 405 gates of the old
data cones. Each new cell went into the nearest run of fillers wide enough
for it (51.6 um from its aim at most), which took out 2,172 fillers and put
434 one-site fillers into the rest, and 1,989 into the sites of the removed
cells. The new registers entered the scan chains beside a register of the
same clock and edge, giving chains of 959 and 960 registers with the same 3
lockup latches::

  eco1: u_core.u_freelist.write_up_delay\[3\]$_DFF_PN0_ into chain 0 after u_core.u_freelist.write_up_settle\[1\]$_DFF_PN0_, 4.7 um away
  eco1: u_core.u_ring.creq_op\[0\]$_DFFE_PN0P_ into chain 7 after u_core.u_ring.push_page\[4\]$_DFFE_PN0P_, 21.8 um away
  CHAIN PASS: 8 chains, 7680 registers and lockup latches

The balance within one register placed three delay registers of the free
list 610 to 873 um from their chain neighbours, since the chains that had
to take one run elsewhere.

Problems met on the way, each fixed in ``eco/eco1.tcl`` before the last pass:

- The first rule for dead cells also took the tree's 1,178 dummy loads,
  which have no output net. Only cells whose output nets reach no pin are
  swept now.
- Rerouting the ``core_clk`` trunk after removing ``clkbuf_0_core_clk`` left
  ``clkbuf_regs_0_/A`` over its antenna ratio. A net that only lost pins of
  removed cells keeps its wires now.
- The legalizer needed fillers taken out within 80 um squares (up to 14,558
  fillers), and ``filler_placement`` then ran for over twenty minutes in
  ``dbInst::create`` after the start's 372,742 fillers. The new cells now go
  into runs of fillers directly.
- Three new ``rclk`` registers (a base reset synchronizer for the ring) could
  only enter chain 7, which left no way to keep the chains within one
  register. The ring's request registers take the ``clk`` domain's base
  reset instead, released while the ring is still in reset.
- The setup repair of the ECO's second round stopped with a segmentation
  fault, the fault of run r22a's ECO. With ``set_debug_level RSZ
  repair_setup`` its last move was a pin swap on ``_63570_``
  (``sg13g2_nand3_1``, inputs ``_16108_``, ``net9844`` and ``_16103_``) on
  the worst path to ``u_core.u_ctrl.fill_full``::

    [DEBUG RSZ-repair_setup] Considering SwapPinsMove for _63570_/Y
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
     4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin

  With pin swaps off, the next attempt stopped in a buffer move instead::

     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin
     5# rsz::Rebuffer::rebufferPin(sta::Pin const*) in /usr/local/bin/openroad.bin

  Both stacks end in the global router, which had not run in that session.
  The repair had read the extracted SPEF after the placement estimate (as
  ``flow/eco.tcl`` does), and with that the resizer takes the parasitics
  for routed ones and asks the global router for routes that it does not
  hold. Run r22a's setup repair, which stopped with a segmentation fault in
  the same kind of session, read its parasitics the same way; run r23's
  tried no move. The repair now judges every net by placement estimates,
  and pin swaps stay off.
- A resized cell keeps its pin names, so its nets were not rerouted and the
  router stopped with DRT-0206 on four nets. Every net of a resized, added
  or moved cell is rerouted now, and a router error reroutes every signal
  net.

Timing
======

Timed at the slow and fast corners in every mode with a fresh extraction
with sign-off's settings (``flow/eco_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow (func)
     - Hold, fast
     - Core pins over slew, fanout, capacitance
   * - start (run r23's final database)
     - +0.100 ns
     - +0.054 ns
     - 0, 0, 0
   * - first passes, reset pins only (no copied cone)
     - +0.100 ns
     - +0.053 ns
     - 0, 0, 0
   * - routed edit with the copied cones
     - -1.330 ns (57 endpoints)
     - +0.053 ns
     - 138, 18, 2
   * - after repair round 1 (106 buffers in 24 nets, 7 cells resized)
     - -0.358 ns (10 endpoints)
     - +0.053 ns
     - see below

The copied gates are placed at the middle of the pins they share nets with,
and some hang long wires on the page map's read data and the ring agent's
state, which the fill paths (``fill_full``, ``fill_index``) and the store's
``ones_select`` also read. The second round of repair is below.

The second repair round stopped as described above, first in the pin swap of
``_63570_`` and then, with pin swaps off, in a buffer move. An attempt that
judged every net by placement estimates still stopped in
``GlobalRouter::getPinGridPositions``, called from
``Resizer::makeBufferedNetGroute``: the resizer asks the global router as
soon as the database holds routing guides, whatever the parasitics. With
``global_route -start_incremental`` ahead of the repair and
``-end_incremental`` after it the session no longer stopped, but judged by
placement estimates alone the repair resized 6 cells at the slow corner and
added 6 hold buffers at the fast one, and the routed result missed setup by
0.545 ns (36 endpoints, ``host_ad_out`` among them, the fill paths
unchanged). With the extraction read inside the incremental global
route, as the ECO round of the sign-off's help on closing describes, and as
the script now stands, the repair stopped at its first buffer move::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core.u_map.lane_stage\[0\]$_DFF_PN0_/Q' and net 'u_core.u_map.lane_stage\[0\]' at grid (954000, 630000): found route to 1 pins, expected 2

``lane_stage[0]`` is a source that the copied cones of ``cack_data`` share
with the fill paths, so its pins changed in the edit. A full global route in
the repair session, in place of the incremental one, stopped with the same
error on the same net, so the net's routes and not stale guides are the
cause. The ECO has no
converged result yet, and release 1.2 has no final database.

Sign-off and own checks of the first passes
===========================================

The first passes (reset pins moved, no copied cone) ran to the chip GDS
and views, with setup +0.100 ns and hold +0.053 ns at the ECO's first timing
and no core pin over a limit. Part of ``signoff run
signoff/archerfish_eco1.toml`` ran on that database before the cone change
made it obsolete, and was stopped there::

  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  FAIL  crossings    18 of 19 items passed
          fail qualified/u_core.u_ring.creq_op: u_core.u_ring.last_op[0]: matches no crossing that an earlier entry has not taken
  PASS  coverage     3 of 3 items passed
  PASS  antenna      1 of 1 items passed
  FAIL  frozen       5 of 8 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        75 of 75 items passed
  PASS  corners      18 of 18 items passed
  FAIL  equiv        5 of 6 items passed
          fail registers: 48 of 7764 registers' next states differ from the synthesised netlist: u_core.u_ctrl.cack_data[0], ...
  PASS  grid         11 of 11 items passed

The crossing entry named ``last_op[0]`` for the merged register, and the
frozen table listed too few exceptions. With both corrected in the
configuration, ``--only frozen,crossings`` passed (8 of 8 and 19 of 19),
with the figures cells_added 53, cells_removed 4, cells_resized 0,
cells_moved 0 and nets_rerouted 180. The equivalence failure led to the
copied cones above. DRC, LVS, IR drop, the gate-level MBIST and the rest did
not run on release 1.2.

Of the own checks, the reset check (``XCHECK PASS``) and the chain trace of
the scan shift check (8 chains in the order of the ECO's stitch report)
passed on the first passes' database. The scan shift simulation and the
other own checks were stopped with it.

The reset-domain crossing check (``scripts/check_rdc.py``):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - release 1.1, final (run r23)
     - ``RDC FAIL: 951 registers without a reason``, among them
       ``u_core.u_host.have_data``, ``u_core.u_host_cdc.taken_*``,
       ``u_core.u_ctrl.credit_count[0]`` and ``u_core.u_ring.data_q[0]``
   * - patched RTL, synthesized
     - ``RDC PASS: every one of 75337 crossings has a written reason``
   * - release 1.2 first passes, final
     - ``RDC PASS: every one of 75338 crossings has a written reason``

The settling time of the five second stages, measured by
``eco/sync_slack.tcl`` on the first passes' database at the slow corner, is
10.15 ns (``u_core_live_sync``), 11.07 ns (``u_ready_sync``), 35.4 ns
(``u_read_live_sync``), 2.19 ns (``u_host_up_sync``) and 4.82 ns
(``u_write_up_sync``).

Timed simulation
================

The bench patch adds a timed simulation of a final netlist,
``scripts/timed_reset_window.sh NETLIST ODB [OUT [SPEF_DIR]]``. It writes
the database's SDF with OpenROAD at the slow or the fast corner, moves wire
delays of 5 ps or more into the netlist (Icarus took hours over the SDF's
117,000 interconnect entries), and runs ``tb/timed_window_tb.sv`` in Icarus,
one window a process, four at a time. The bench is its own, since Icarus
cannot read ``tb_archerfish``, its models or the reference model. In each
window one reset alone is stepped in 16 steps of 0.25 ns across an edge of
the other clock, centred where a calibration step measures the clear's
arrival, and every beat and entry is checked. A data failure breaks what
holds whatever the edge F (a chunk kept or lost whole, no stray write, the
list empty with nothing rejected). A rule failure disagrees with release
1.2's rules for F, which release 1.1, closing its ports at once, is expected
to break. Icarus checks no setup or hold, the macros keep their model's
1 ns read delay, and the ``hclk`` and ``rclk`` resets alone are forced at
their synchronizers' outputs, since no pin resets either alone.

On release 1.1's final netlist (run r23), data failures / rule failures:

.. list-table::
   :header-rows: 1

   * - Window
     - Slow
     - Fast
   * - ``clk`` reset before a beat into the next chunk
     - 0 / 15
     - 0 / 17
   * - ``clk`` reset at that beat
     - 14 / 16, stopped at the one-hour limit after 3 steps
     - 4 / 13
   * - ``clk`` reset at a push's load edge
     - 0 / 5
     - 0 / 5
   * - ``clk`` reset when the list takes a push
     - 0 / 1
     - 0 / 6
   * - ``hclk`` reset before a pop
     - 0 / 5
     - 0 / 5
   * - ``hclk`` reset at a pop
     - 14 / 9
     - 10 / 10
   * - ``rclk`` reset at the list's head
     - 0 / 0
     - 0 / 0

The data failures are the hazard that release 1.2 removes. At the fast
corner a ``clk`` reset whose clear reached the host port 1.0 to 1.75 ns
before the beat into the next chunk left that chunk half written and wrote
a word outside the burst::

  TIMED FAIL data write_at step 1 at 60032.300 ns: first chunk reads 6dff ffff, 6d38 91a0 or ffff ffff expected
  TIMED FAIL data write_at step 1 at 60672.300 ns: read of word 001c8440 (burst and its neighbours) gave b608, expected ffff

An ``hclk`` reset 2.0 and 1.75 ns before the ``clk`` edge of a pop raised
the consumed count to 4 while the returned count stayed at 4, so the host
port kept no write credit and every later write stalled at its first chunk
(slow and fast)::

  TIMED FAIL data hclk_pop step 2 at 28572.300 ns: write burst before the hclk reset stopped after 4 beats

At the slow corner, after the first such reset, map restored was refused
busy every time and the port never reopened. The same RTL without delays
gives only rule failures, and release 1.2's RTL passes all seven windows in
Icarus without delays. The timed runs took 12 to 60 minutes a window, about
45 (fast) to 55 (slow) minutes a corner with four in parallel. Release 1.2's
netlist was not run, for want of a final database, and free-list pops (a
write-back takes about 6,200 ``clk`` cycles) were not reached.

What failed or went unchecked
=============================

- The ECO's second repair round (three ways tried: as ``flow/eco.tcl`` does,
  with placement estimates in an incremental global route, and with the
  extraction in it), so release 1.2 has no final database.
- The global router's faults under the resizer were located (the cell and
  the calls above) but not explained inside OpenROAD.
- Full sign-off of release 1.2 and its own checks past the reset check.
- The timed simulation on release 1.2, and of free-list pops.
- The copied gates sit at the middle of the pins they share nets with, which
  put long wires on the sources that they share with the fill paths. The
  placement of copied cones needs a better rule than that, or the sources
  a buffer of their own for the new loads.
- Three delay registers of the free list sit 610 to 873 um from their scan
  chain neighbours, the price of keeping the chains within one register.
