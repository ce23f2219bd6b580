Release 1.2: run r27, the clock skew over every sink
=====================================================

In run r26 the ``clk`` skew over every sink was 0.937 ns against the
0.7 ns limit. Two causes lay in the read path to the NAND dies. The read
capture registers (``read_byte``) stood by the NAND sequencer, 1.2 to
1.8 mm south of the ``nand_dq`` pads, so each byte crossed that wire inside
the dies' data window, and the registers had to be clocked 0.62 ns after
the ``clk`` median for setup (+0.28 ns at the slow corner with the flow's
extraction). And ``fall_phase``, the falling-edge half of the ``nclk``
divider, took its clock from the same buffer as ``rise_phase``, so its
falling edge arrived 0.75 ns after ``rise_phase``'s rising edge (the pad
passes the falling edge later, and the register sees an inverter more).

Trials
------

Trials A and B were uncommitted changes over commit a8f64be. Each ran the
flow on a copy of r26's build with 8 threads, A from the tree (its
placement is r26's) and B from placement. Like r27 itself, each was judged
on the global routes with the clock report and a timing report of the read
capture at the slow and fast corners (parasitics estimated from the global
routes).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew over every sink
     - Read capture setup, slow
   * - r26 at global route (06c956e)
     - none (capture 0.5 ns after the median)
     - not read
     - -0.196 to +0.583 ns
   * - A
     - a buffer beside each ``nand_dq`` pad; capture 0.15 ns after the median
     - 0.774 ns (``rise_phase`` to ``read_byte[5]``)
     - -0.433 to +0.172 ns
   * - B
     - the capture registers, their two data gates and tie cells beside
       their pads after global placement; capture 0.15 ns after the median
     - 0.739 ns (``rise_phase`` to ``fall_phase``)
     - +0.049 to +0.471 ns
   * - r27 (68ce207)
     - B, and ``fall_phase`` clocked one tree level above ``rise_phase``
     - 0.648 ns (``rise_phase`` to ``read_byte[4]``)
     - +0.236 to +0.609 ns

Trial A gained nothing: the buffer drove the same long wire, whose own
delay (0.62 ns for bit 5) stayed in the path. With the registers beside
their pads (trial B) the byte takes 1.1 ns from the pad to the data pin
against about 2.1 ns before, and the remaining excess was ``fall_phase``.

The run
-------

Run r27 is ``make signoff`` of commit 68ce207 (the trial's change) from a
clean clone with an empty build folder, on 8 flow threads, started at
2026-12-29T16:39:01Z.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, placement
     - 34, 65, 353
     - eight capture registers, 16 gates and 8 tie cells moved 1,518 to
       2,111 um to their pads
   * - tree
     - 207
     - ``rise_phase`` clocked from ``clknet_3_5_0_core_clk_regs``,
       ``fall_phase`` from ``clknet_2_2_1_core_clk_regs``
   * - global route and its repair
     - 707
     - no overflow; worst setup -4.175 ns (``jtag_tdo``); clock report
       (func, slow) 0.648 ns over every sink, 0.539 ns without the ten
       registers
   * - detailed route
     - 3,347
     - 0 violations; clock report on the extracted routed tree before the
       ECO: 0.979 ns among the ordinary ``clk`` sinks (the ECO's leaf balance
       works on this), ``rise_phase`` 0.193 ns before the median,
       ``fall_phase`` 0.394 ns and the capture registers at most 0.364 ns
       after it
   * - ECO
     - stopped
     - tree balance and setup round 1 done; setup round 2 stopped with
       ``Signal 11 received``

The ECO's second setup round stopped inside OpenROAD's ``repair_timing``
on its first move, with six setup endpoints over (worst -3.590 ns at
``jtag_tdo``, total -4.252 ns)::

    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    ...
    7# rsz::UnbufferMove::doMove(sta::Path const*, float)
    Error: eco.tcl, 371 child killed: segmentation violation

Commit 738473f ran the setup repair without buffer removal, and ``make
signoff`` ran again in the same clone from 18:50:23Z. Every stage up to the
detailed route kept its result by its content key, and the ECO stopped at
the same place with another move::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    ...
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

Both crashes are in the global router's bookkeeping of a routed database
during the repair, and r26's ECO, with the same script, did not reach them.
One difference was read in the logs and not confirmed as the cause: the
first reroute of r27's ECO left eight pins over their antenna ratio, and the
antenna fallback gave each a buffer beside it on a new net (the pins
included ``_52234_/A1``, the capture gate of ``read_byte[7]``, whose enable
now crosses the core to the pad). Those nets are detail-routed but have no
global routes, and the second setup round is the first repair to run after
them. r26's first reroute left no antenna pin.

The detailed route of r27 (``5_route.odb`` of 68ce207, before the ECO)
is shown in ``route_r27.png``. It was drawn from a DEF of that database with
``scripts/layout_png_def.py``, because the run wrote no GDS. The capture
registers stand at the east edge beside the ``nand_dq`` pads.

Outcome
-------

The change reaches no final database, so no sign-off ran on it. Commit
62c93d5 takes the flow back to r26's, which completes, and the layout of
release 1.2 stays r26's (skew over every sink 0.937 ns, pending). The
change is kept in the history at 68ce207 and 738473f.

Not done
--------

- The ECO crash was traced later, in trial r29
  (``runs/r29_release_1_2_eco_trial.rst``): the resizer handed a swapped
  cell to a global router that had not read the nets. This layout's ECO
  was not run again. Read on its first round's output, its ``clk`` tree
  spread 1.168 ns without the ten registers (2.123 to 3.291 ns), and
  ``read_byte[5]`` to ``read_byte[7]`` stood 0.19 ns before the median
  with setup down to -0.204 ns, so it was not taken further.
- The figures above rest on the global routes and the flow's extraction,
  not on sign-off.
- Trials A and B ran no further than global route.
