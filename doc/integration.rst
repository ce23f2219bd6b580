================================
Archerfish-NFC integration notes
================================

Archerfish-NFC is delivered as a complete 74-pad die with seal ring and fill.
These notes give what the board, the tester and the host driver must provide.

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

The core supply is 1.2 V (1.08 V to 1.32 V) and the I/O supply 3.3 V (3.0 V to
3.6 V). Every supply pad must be bonded. Outputs are timed into 10 pF. The
``nand_rb_n`` lines are open drain on the dies and need a pull-up on the board.
``jtag_tdo`` is always driven and reads 1 outside the shift states.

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

Tester
======

The test note gives everything the tester needs: the TAP codes and registers,
the strobe edge of ``jtag_tdo``, the MBIST sequence, and the scan pins,
chains and procedure. The NAND chip enables stay high and ``nand_wp_n`` low
while SCAN is loaded, so the dies may stay connected during scan. During
MBIST the NAND pins are in their reset state.

Board
=====

The ONFI bus runs at 25.42 ns per byte. Read data are captured 29.66 ns after
the ``nclk`` edge that makes ``nand_re_n`` fall, before the die lets go of the
byte at tRLOH after the next falling ``nand_re_n``. The board delay of the
``nand_re_n`` trace to the die plus the ``nand_dq`` trace back must be at most
2.0 ns together, about 150 mm of trace each way. Sign-off times the read data
with that figure. The dies must support ONFI timing mode 4 with tREA of at
most 20 ns, tRLOH of at least 5 ns, tADL of at most 70 ns and tWHR of at
most 60 ns in that mode. A die whose datasheet needs longer waits needs a
change in the sequencer.

Every program writes ``FFh`` to columns 2048 and 2049, so the ONFI factory
bad-block marker of a good block still reads as good after the chip has used
it.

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
