================================
Archerfish-NFC integration notes
================================

Archerfish-NFC is delivered as a complete die of 2,812.32 um square with 74
pads, seal ring and fill. These notes give the views that are handed over and
what the board, the tester and the host driver must provide.

Hand-off views
==============

``make views`` writes the views of the final database into ``build/views``,
one tool session for each view and each corner or mode. ``VIEWS_RESULTS``
names the results folder of another build. Every view is written again when
the final database changes, and the views are then read back (see Readback).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File
     - Use
   * - chip GDS with seal ring and fill
     - ``archerfish_chip.gds``
     - mask data, bond and package planning
   * - abstract
     - ``archerfish_chip.lef``
     - die outline and the 70 um bond pads on TopMetal2, with every layer
       blocked inside the seal ring, for package and board tools
   * - netlist
     - ``archerfish_chip.v``
     - simulation and timing, without fill, decap, pad fillers, corners and
       bond pads, as the flow's own netlist
   * - netlist with supply pins
     - ``archerfish_chip_pg.v``
     - every cell of the layout with ``VDD``, ``VSS``, ``IOVDD`` and
       ``IOVSS``, for LVS and simulation with supplies
   * - parasitics
     - ``archerfish_chip_CORNER.spef``
     - flat timing with the netlist, one file for each corner
   * - timing models
     - ``archerfish_chip_CORNER_min.lib``, ``archerfish_chip_CORNER_max.lib``
     - board timing of every signal pin in functional use
   * - constraints
     - ``archerfish_chip_MODE.sdc``
     - flat timing in ``func``, ``shift``, ``capture`` and ``mbist``

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Each reads the platform's cell Liberty and the kit's pad
and SRAM Liberty of that corner, as sign-off does. The pads are taken at an
I/O supply of 3.0, 3.3 and 3.6 V, and the SRAMs' fast view is that of -55 C.

Parasitics
----------

The routed wires are extracted by OpenRCX with the platform's rules, one
session for each corner. Contacts and vias take the resistance that sign-off
uses (22 ohm a contact, 20 ohm a cut of Via1 to Via4, 4 ohm for TopVia1 and
2.2 ohm for TopVia2), and every capacitance is scaled by 1.12 at the slow
corner and 0.88 at the fast one. The platform's rules describe one nominal
corner, and these are the values at which sign-off timed the chip, so the
netlist with these files gives sign-off's slack (see Readback).

Constraints
-----------

Each mode's SDC is read on the final database in a session of its own,
every clock is set propagated, and the constraints are written out again
with ``write_sdc``. The committed files source a shared clock file and use Tcl
loops and OpenSTA commands, while the written ones are plain SDC with every
object named as in the netlist, which any timer reads. The reasons for each
exception stand as comments in the committed SDC of the mode, which
``write_sdc`` does not copy. The shift and capture files name every data pin
of a crossing one by one and are about 30,000 lines long.

The board is modelled as a ``sg13g2_buf_4`` driving each input pad, a 0.38 ns
edge into each bidirectional pad, and the loads below.

Timing models
-------------

The timing model of a corner is a pair of Liberty libraries holding one cell,
``archerfish_chip``. ``archerfish_chip_CORNER_min.lib`` holds the early values
and ``archerfish_chip_CORNER_max.lib`` the late ones, and a timer reads them as
the min and max library of one corner (``read_liberty -min`` and
``read_liberty -max`` in OpenSTA). Both carry the same pins and arcs. They are
written by ``flow/views/liberty.tcl`` in one OpenROAD session for each corner,
from the final database with that corner's SPEF and the ``func`` constraints
with propagated clocks, which is the flat timing of sign-off.

Each value comes from the worst flat path of its arc. It includes the 5%
derates of the constraints (late delays in the max library, early ones in the
min library), the chip's clock insertion from its clock pins and the
reconvergence credit inside the chip. It leaves out the clock uncertainty, so
that the board's own uncertainty is counted once. A board must therefore not
derate the model's instance. The head of each file says so.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Pins
     - Arcs
   * - ``host_a[21:16]``, ``host_be_n[1:0]``, ``host_ce_n``,
       ``host_adv_n``, ``host_we_n``, ``host_oe_n``
     - setup and hold to the rising edge of ``hclk``
   * - ``host_ad[15:0]``
     - setup and hold to rising ``hclk``, clock-to-output from rising
       ``hclk``, and on ``host_ad[7:0]``, which carry scan in, setup to
       ``clk`` under the 40 ns bound (to its falling edge on ``host_ad[0]``)
   * - ``host_wait``
     - clock-to-output from rising ``hclk``
   * - ``nand_dq[7:0]``
     - setup and hold to falling ``clk``, clock-to-output from rising ``clk``
   * - ``nand_cle``, ``nand_ale``, ``nand_wp_n``, ``nand_ce_n[1:0]``
     - clock-to-output from rising ``clk``
   * - ``nand_we_n``, ``nand_re_n``
     - clock-to-output from ``clk``, falling from its rising edge and rising
       from its falling edge
   * - ``nand_rb_n[1:0]``
     - setup to rising ``clk`` under the 25.422 ns bound
   * - ``ring_in``, ``ring_ld``; ``ring_out``
     - setup and hold to rising ``rclk``; clock-to-output from rising ``rclk``
   * - ``jtag_tms``, ``jtag_tdi``; ``jtag_tdo``
     - setup and hold to rising ``tck``; clock-to-output from falling ``tck``
   * - ``rst_n``
     - recovery to rising ``clk``, ``hclk`` and ``rclk`` under the 8.474 ns
       bound
   * - ``jtag_trst_n``
     - recovery to both edges of ``tck`` under the 40 ns bound
   * - ``clk``, ``hclk``, ``rclk``, ``tck``
     - clock pins, related pins of the arcs above

Every signal pin has a timed path in ``func``. Paths that ``nclk`` launches or
captures inside the chip are given against the ``clk`` pin, since ``nclk`` rises
and falls with ``clk``. The clock pins have no insertion arcs of their own,
because the insertion is inside every value. The values under a bound are
taken as the constraints take them, without clock latency, so they hold only
with the same ``set_max_delay -ignore_clock_latency`` on the board. Those
inputs have no hold arcs, because the constraints cut hold there. The bounds
of ``rst_n``, ``jtag_trst_n`` and ``nand_rb_n`` also end at the bond pads,
which have no timing view, and the bound of ``rst_n`` at the test-mode reset
bypass, which case analysis holds in ``func``. No board sees these ends, so the
model leaves them out, and the session log lists them.

Every value counts from the pad pin, behind the board's driver. Input and
bidirectional pins carry their pad's input capacitance with its range, so
that the driver of the constraints (``sg13g2_buf_4``) has the same delay on the
board as in flat timing. Clock-to-output values and output transitions are
single values at the board loads of the constraints (see Board loads), and a
board with other loads must be timed flat.

The board defines ``nclk_we`` and ``nclk_re`` as generated clocks on the
model's ``nand_we_n`` and ``nand_re_n`` pins, from ``clk`` with edges 4, 7
and 10, and their insertion then comes through the model's arcs. The chip
launches the NAND outputs on ``nclk``, every third rising ``clk`` edge, which
the model cannot carry. The board therefore moves the launch edge with
``set_multicycle_path -setup -start 2`` and ``-hold -start 2`` from ``clk`` to
``nclk_we``, which puts setup on the ``clk`` edge 1.5 periods before the
strobe rises and hold on the one 1.5 periods after it. ``flow/views/board.sdc``
holds the board constraints that match those of ``func`` at the chip's ports,
these two exceptions included.

Readback
--------

``make views`` ends by reading every view back. The netlist is read in
OpenSTA with each corner's SPEF and the written ``func`` SDC, and with the
slow and fast SPEF and each other mode's SDC. Each timing model is read on a
board netlist of its own and held to flat timing of its corner (see below).
The abstract and the netlist with supply pins are read in OpenROAD against
the kit's LEF, and the netlist's cells, ports and supply connections must
equal the database's. A warning that an object or net was not found fails the
step.

The figures below are from the final database of run r23 (commit 4072076,
RTL of 8f2f2a3). Flat slack equals the timing of that run's sign-off
(+0.100 ns setup at the slow corner, +0.054 ns hold at the fast one).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Netlist, SPEF and SDC
     - Setup (ns)
     - Hold (ns)
   * - ``func``, slow
     - +0.100
     - +0.185
   * - ``func``, typical
     - +1.432
     - +0.128
   * - ``func``, fast
     - +1.531
     - +0.054
   * - ``mbist``, slow and fast
     - +0.100, +1.531
     - +0.185, +0.054
   * - ``shift`` and ``capture``, slow and fast
     - +1.570, +1.086
     - +0.185, +0.054

Every routed net of the netlist is annotated from the SPEF. Of the 1,293
drivers without parasitics, 1,178 are the clock tree's dummy loads, which
drive no net, 32 are the unused port A outputs of the free-list macro, and
82 are the ports and pad pins on the nets between each pad and its bond pad,
which have no routed wire. The last is a clock tree buffer whose output has
no load (``clkbuf_1_0__f_core_clk``), open in the pending list.

The model check compares every signal pin in flat timing and on a board
around the model. The flat figures come from OpenSTA with the netlist, the
corner's SPEF and the written ``func`` SDC. They are the worst setup and hold
slack of the paths from each input and to each output (both for a
bidirectional pin), with the check of the worst path, leaving out the ends
without a capture clock as the model does. For ``nand_we_n`` and
``nand_re_n`` they are the early and late insertion of the strobe clock at the
pin, rising and falling. A second session reads the two libraries with
``-min`` and ``-max``, builds a board netlist with one port for each pin and
applies ``flow/views/board.sdc``. It must run apart from the first, because
the board's instance of ``archerfish_chip`` would link to the flat netlist's
module of that name.

Each board figure must be within 5 ps of the flat one and come from the same
check (setup, recovery or hold). A pin with a path in flat timing and none on
the board fails, as does the reverse. The values are rounded to 0.1 ps, and
the board computes only its drivers itself, from the same cell and pad
capacitance as flat timing, so a difference above 5 ps, a tenth of the hold
uncertainty, is an error of the model. ``make model-check`` prints the summary of every corner, and
``make model-check-bad`` must see the check fail on two copies of the slow
model, one without the setup arc of ``host_a[16]`` and one with the late
clock-to-output of ``nand_cle`` 0.2 ns longer.

The figures below are from the final database of run r23, release 1.1
(``make signoff`` of 4072076), extracted as above. Every one of the 58
signal pins has arcs, 131 in each library, and
both spoiled copies failed (``host_a[16]`` with no board path, ``nand_cle``
0.2000 ns off).

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Worst difference, board to flat (ps)
     - Input setup and recovery
     - Input hold
     - Output setup
     - Output hold
     - Strobe insertion
   * - slow
     - 0.1
     - 0.1
     - 0.0
     - 0.1
     - 0.0
   * - typical
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - 0.0
   * - fast
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     - 0.0

With the board's derate left on the model's instance, the slow model of
release 1.0's routed database (its flow run again to the ``5_route`` stage)
was off by up to 0.98 ns (clock-to-output of ``nand_cle``), and
the strobe insertion by up to 0.51 ns.

Pads and supplies
=================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pads
     - Cell
   * - clocks, ``rst_n``, host inputs, ``nand_rb_n``, JTAG and ring inputs
     - ``sg13g2_IOPadIn``
   * - ``host_ad[15:0]``, ``nand_dq[7:0]``
     - ``sg13g2_IOPadInOut16mA``
   * - ``host_wait``, ``ring_out``, NAND outputs
     - ``sg13g2_IOPadOut16mA``
   * - ``jtag_tdo``
     - ``sg13g2_IOPadOut30mA``
   * - core supply, five pairs
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
   * - I/O supply, three pairs
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``

The pads of each edge are spread evenly between its corner cells, and each
has a 70 um bond pad on TopMetal2 between 70 and 140 um from the die edge,
centred on its pad. The abstract gives every bond pad's rectangle. The table
lists each edge from its west end (north and south edges) or its south end
(west and east edges).

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 68

   * - Edge
     - Pads
     - Pitch (um)
     - Order
   * - west
     - 21
     - 103.44
     - ``clk``, VDD, VSS, ``host_ad[0]`` to ``host_ad[7]``, IOVDD, IOVSS,
       ``host_ad[8]`` to ``host_ad[15]``
   * - north
     - 18
     - 120.68
     - ``hclk``, ``host_a[16]`` to ``host_a[19]``, VDD, VSS, ``host_a[20]``,
       ``host_a[21]``, ``host_be_n[0]``, ``host_be_n[1]``, IOVDD, IOVSS,
       ``host_ce_n``, ``host_adv_n``, ``host_we_n``, ``host_oe_n``,
       ``host_wait``
   * - east
     - 23
     - 94.45
     - IOVDD, IOVSS, ``nand_rb_n[0]``, ``nand_rb_n[1]``, ``nand_wp_n``,
       ``nand_ce_n[0]``, VDD, VSS, ``nand_ce_n[1]``, ``nand_cle``,
       ``nand_ale``, ``nand_re_n``, VDD, VSS, ``nand_we_n``, ``nand_dq[0]``
       to ``nand_dq[7]``
   * - south
     - 12
     - 181.03
     - ``rst_n``, ``tck``, ``jtag_tms``, ``jtag_tdi``, VDD, VSS,
       ``jtag_tdo``, ``jtag_trst_n``, ``rclk``, ``ring_in``, ``ring_ld``,
       ``ring_out``

The core supply is 1.2 V (1.08 V to 1.32 V) and the I/O supply 3.3 V (3.0 V to
3.6 V). The five VDD and five VSS pads feed the core grid and every one must
be bonded, as must the three I/O supply pairs. The ``nand_rb_n`` lines are
open drain on the dies and need a pull-up on the board. ``jtag_tdo`` is always
driven and reads 1 outside the shift states.

Board loads
-----------

Every output is timed into 10 pF of board. The bidirectional pads
``host_ad[15:0]`` and ``nand_dq[7:0]`` are timed into 9.5 pF, because their
delay tables end at 10 pF with the pad's own 0.27 pF counted. A board that
loads them with more than 9.5 pF is outside the characterized range of the
pad.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Frequency
     - Requirement
   * - ``clk``
     - 118 MHz max
     - High time 47% to 53% of the period at the pad, measured at half the
       I/O supply. Transition (20% to 80%) at most 1 ns. Any three
       consecutive periods together at least 25.0 ns.
   * - ``hclk``
     - 50 MHz
     - From the host, asynchronous to the others.
   * - ``rclk``
     - 25 MHz
     - From the driver's ring master.
   * - ``tck``
     - 25 MHz
     - From the tester or the board's JTAG master.

The ``clk`` duty and period limits keep the NAND strobes within ONFI timing
mode 4 (12 ns low, 10 ns high, 25 ns cycle) and the read capture inside the
dies' data window. A clock outside them can corrupt every NAND transfer even
though the logic still works. Clocking in the test modes is given in the test
note.

Board
=====

The ONFI bus runs at 25.42 ns per byte in timing mode 4. The dies must
support that mode with tREA of at most 20 ns, tRLOH of at least 5 ns, tADL
of at most 70 ns and tWHR of at most 60 ns. A die whose datasheet needs longer
waits needs a change in the sequencer.

The read capture relies on the figures below, counted at the die pins from
the falling ``nand_re_n``. A byte is captured on the falling ``clk`` edge 3.5
``clk`` periods after the ``nclk`` edge that makes ``nand_re_n`` fall. The
board delay of the ``nand_re_n`` trace to the die plus the ``nand_dq`` trace
back must be at most 2.0 ns together, about 150 mm of trace each way.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Read capture
     - Time
   * - byte valid at the die (tREA)
     - 20.0 ns
   * - latest arrival in the SDC (tREA and the board)
     - 22.0 ns
   * - capture edge at 50% ``clk`` duty (47% to 53%)
     - 29.66 ns (29.40 to 29.91 ns)
   * - next falling ``nand_re_n``
     - 25.42 ns
   * - byte held by the die until (tRLOH after the next falling strobe)
     - 30.42 ns

The SDC of ``func`` and ``mbist`` gives ``nand_dq`` an input delay of 22.0 ns
maximum and 5.0 ns minimum against the falling edge of the read strobe
``nclk_re``. Setup is checked at the fourth falling ``clk`` edge after the
strobe, which is the capture edge, and hold at the same edge counted from the
next strobe. Flat timing of run r23's final database, as the model check
reads it, gives these inputs at least +0.35 ns of setup at the slow corner
(``nand_dq[6]``) and +2.70 ns of hold at the fast corner (``nand_dq[1]``).

Every program writes ``FFh`` to columns 2048 and 2049, so the ONFI factory
bad-block marker of a good block still reads as good after the chip has used
it.

Power
=====

Static IR drop is judged on the MBIST workload, with every macro running
March C- at 118 MHz, at 1.25 times its power.

The feed points are the ten core supply pads, one on the strap of each pad.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - MBIST power at the typical corner
     - 167.6 mW
     - r23, sign-off
   * - IR drop at that power, VDD
     - 0.47% (5.68 mV)
     - r23, sign-off
   * - IR drop at that power, VSS
     - 0.51% (6.17 mV)
     - r23, sign-off
   * - IR drop at 1.25 times that power, worst rail
     - 0.64%, against 2%
     - r23, sign-off

Resets
======

``rst_n`` must stay low for at least 80 ns (two periods of ``rclk``) with
``clk``, ``hclk`` and ``rclk`` running, and resets every functional domain,
the MBIST engine and the ``nclk`` divider. Each domain leaves reset at the
second rising edge of its own clock after ``rst_n`` rises, and the ``nclk``
domain about 15 ``clk`` cycles after it. ``jtag_trst_n`` must stay low for at
least 40 ns (one ``tck`` period), or the TAP is reset by five ``tck`` edges
with ``jtag_tms`` = 1. ``rst_n`` never resets the TAP.

Power-up
========

1. Hold ``rst_n`` and ``jtag_trst_n`` low while the supplies ramp. The order of
   the core and I/O supplies is free.
2. Start ``clk``, ``hclk`` and ``rclk`` once both supplies are in range, and
   keep ``rst_n`` low for at least 80 ns more. ``nand_wp_n`` is low while
   ``rst_n`` is low, which protects the dies while their supply settles.
3. Release ``jtag_trst_n`` with ``jtag_tms`` = 1, or give five ``tck`` edges
   with ``jtag_tms`` = 1.
4. Release ``rst_n``. The map sweep takes 513 ``clk`` cycles and NAND init
   about 3.6 us (35 periods of ``clk``/12) plus the dies' reset and feature
   times.
5. The driver restores the map and sends map restored. The host port opens
   when that reaches it.

Tester
======

The test note gives everything the tester needs: the TAP codes and registers,
the strobe edge of ``jtag_tdo``, the MBIST sequence, and the scan pins,
chains and procedure. The NAND chip enables stay high and ``nand_wp_n`` low
while SCAN is loaded, so the dies may stay connected during scan. During
MBIST the NAND pins are in their reset state.

Driver obligations
==================

The driver talks to the chip only through the ring. A command's response is
shifted out two frames after the command, so the driver sends nop frames until
done is 1 and resends any command answered with busy. After every ``rst_n``
and every end of the MBIST hold it must

1. poll status until NAND init done is 1 (core requests, status included, are
   answered only after the map sweep, and erase and read spare only after
   init),
2. restore the page map with map write commands, from its own copy and from
   the spare bytes of every page it has pushed since that copy was last
   brought up to date. For each logical page the copy whose byte 1 has the
   upper nibble ``Ah`` and the newest sequence number in bytes 2 to 5, in
   the serial-number arithmetic of the specification, is the current one,
3. set the sequence number to one past the newest it has read, because a
   reset of the ``clk`` domain clears it,
4. push free pages, which must be erased and neither mapped nor already in
   the list, and
5. send map restored.

In operation it must keep the free list from running empty (a write-back
waits for a free page, and a fill that needs its frame waits with it), pop
retired pages (a write-back cannot end while the retired list of eight is
full, and once every frame is dirty the misses wait for it),
erase a block only when every page in it is retired or was never used, and
push the erased pages back. An erase that fails marks a bad block, and its
pages must not be pushed again. A push answered with error was refused
because the list was full, the page was ``16'hFFFF`` or the list was still
starting after a reset, and it may be sent again in the last case.

Map writes after map restored must be avoided. A map write to a resident page
is not seen by the cache, whose next write-back of that page replaces it. The
chip has no flush command, and a reset discards every cached page, so host
data written since its page was last programmed is lost at a reset.

Sign-off status
===============

Release 1.1 is signed off. Sign-off of run r23 (commit 4072076, RTL of
8f2f2a3) gave SIGNOFF PASS, with every check passed on the final database of
one ``make signoff`` from a clean checkout, and the same make built the
timing models described under Timing models and held them to flat timing.
Release 1.0 (run r14, commit a29334b) was signed off the same way, but its
timing models had no arcs for the bidirectional and NAND pins and no
derates.

Release 1.2, the layout that these notes describe, is not yet signed off.
Sign-off of its layout (run r26) misses two targets, both in the pending
list. The first is the JTAG output against the rising ``tck`` edge, -3.655 ns
at the slow corner: a rising-edge receiver reads ``jtag_tdo`` at up to
10.8 MHz at the slow corner, and at 25 MHz the tester strobes it on the
falling edge. The second is the ``clk`` skew over every sink, 0.937 ns with
the registers clocked apart on purpose and 0.568 ns without them. The scan
enable is met in the capture mode under the test note's stopped-clock
protocol. Release 1.1's reset-window hazard at the host port and its two
clock buffers without load are gone in release 1.2.
