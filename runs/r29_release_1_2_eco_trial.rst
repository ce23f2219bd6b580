Release 1.2: trial r29, the read capture moved by ECO
=====================================================

Run r27 (``runs/r27_release_1_2.rst``) put the NAND read capture registers
beside their ``nand_dq`` pads at placement. Its routed ``clk`` tree came out
wide, and its ECO stopped. Trial r29 tried the same move as a step of the
ECO on r26's routed database, whose tree is balanced to 0.568 ns. It also
looked into r27's ECO crash and the clock antenna pins left by r27's
routing.

The ECO crash of run r27
------------------------

The second setup round of r27's ECO stopped with a segmentation fault when
the resizer swapped its first cell. Run again under gdb on r27's round-1
database, the session showed the following sequence. The resizer's
incremental-parasitics guard (``est::IncrementalParasiticsGuard``, entered
from ``RepairSetup::repairSetup``) registered the global router's database
callbacks (``grt::GRouteDbCbk``). The router had not read the design's
nets. The first ``dbInst::swapMaster`` (``fanout10141``, on net
``net10140``) then called ``GlobalRouter::addDirtyNet``, which crashed. In
the first round the same guard did not register those callbacks, and the
round ran through. What decides between the two was not found. With
``grt::have_routes`` called before the repair, the router reads every net's
guides, and three sessions on the round-1 database ran through (one cell
resized, no crash). Without it, two sessions crashed.

A clock net of r27's route, ``clknet_8_231_0_core_clk_regs``, kept two
input pins over the antenna ratio on TopMetal1 (402 against 200), because
the flow leaves clock pins as they are. A diode beside each pin
(``flow/clock_antenna.tcl``) took that to no violation after a reroute,
with 0 routing violations. The test loaded r27's routed database.

The trial
---------

Commit 1a7300f adds a first ECO step, ``capture``. It moves each
``read_byte`` register beside its pad, together with its two data gates,
its tie cell and the inverter that clocks it (40 cells, 1.5 to 2.1 mm
each), legalizes only those cells and routes their nets. In the clock
passes, the group buffer ``clkbuf_fall_1`` then takes its input from the
tree net up to four levels above its own whose arrival brings the latest
register nearest 0.15 ns after the median. The trial ran the ECO script
(``flow/eco.tcl``) of 1a7300f by hand on a copy of r26's build (patched
sources and ``5_route.odb``), with 6 threads, outside ``make``. It was
stopped after the second clock pass, and each pass was read with the
clock report and a timing report of the read capture at the slow corner.
Parasitics were extracted from the routed wires.

.. list-table::
   :header-rows: 1

   * - Database
     - ``read_byte`` from the median
     - ``clk`` skew without the ten
     - Over every sink
   * - r26 final
     - +0.61 ns
     - 0.568 ns
     - 0.937 ns (``rise_phase`` to ``read_byte[0]``)
   * - after the move, routed
     - +1.01 ns (3.505 ns, before the first pass)
     - 0.643 ns (before the first pass)
     - not read
   * - first pass, routed
     - +0.30 to +0.31 ns (``clknet_1_1_1``)
     - 0.727 ns
     - 0.865 ns (to ``fall_phase``, +0.570 ns)
   * - second pass, routed
     - +0.11 to +0.12 ns (``clknet_1_1_0``)
     - 0.793 ns
     - 0.895 ns (to ``fall_phase``, +0.525 ns)

The capture registers came to their target. But the new 1.5 mm branch on
the upper tree nets slowed the subtrees below those nets. The median moved
from 2.423 to 2.577 ns, ``fall_phase`` became the latest sink, and the
rest of the tree spread to 0.793 ns. The leaf balance of the second pass
moved 22 leaves and did not recover it. The moved cells also left their
sequencer's half-cycle paths on the fanout buffers placed for the old site.
The enable of the capture registers ran through three ``sg13g2_buf_1`` on
1.5 mm of wire, with slews of 2.5 to 2.8 ns. The capture setup at the slow
corner was -5.28 ns before the repair rounds, which were not run to their
end. The route of the moved nets needed three antenna buffer rounds and
took 1,461 s.

The routed database after the second clock pass
(``5_4_eco_clock2_routed.odb``) is shown in ``route_r29.png``. It was drawn
from a DEF of that database with ``scripts/layout_png_def.py``, since the
trial wrote no GDS.

Result
------

The trial did not meet the skew over every sink. Its best figure, 0.865 ns
after the first pass, is below r26's 0.937 ns, but without the ten the
tree is worse than r26's, and the read capture fails by a wide margin
until it is repaired. A branch this long needs its own buffer at the tap,
so that the upper nets keep their load. The move also needs the
sequencer's enable buffered again for the new site. The flow at 7894ca8
is r26's again, and the trial's commit stays in the history.

Not done
--------

- No sign-off, no setup or hold repair round to its end, no final
  database.
- The trial's threads (6) differ from the flow's (8), so a ``make`` run of
  1a7300f would not repeat it exactly.
