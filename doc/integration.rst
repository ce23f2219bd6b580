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
mode 4 (12 ns low, 10 ns high, 25 ns cycle). A clock outside them can corrupt
every NAND transfer even though the logic still works. In test modes every
clock pad runs at 25 MHz.

Tester
======

``jtag_tdo`` changes on the falling edge of ``tck``. The tester must strobe it
on the next falling edge, one period after launch, and not on the rising edge.
Its 40% output budget counts from that falling edge. Hold ``jtag_tms`` = 1
while ``jtag_trst_n`` rises.

The scan inputs are ``host_ad[7:0]``, the scan outputs ``host_ad[15:8]`` and
the scan enable ``host_we_n`` once SCAN has been loaded. The MBIST sequence and
the register bits are given in the interface specification. The tester must
read done = 1 before it leaves the MBIST instruction.

Board
=====

The ONFI bus runs at 25.42 ns per byte with the read data captured 25.42 ns
after ``nand_re_n`` falls, so the board delay of the ``nand_re_n`` trace to the
die plus the ``nand_dq`` trace back must be at most 1.0 ns, about 75 mm of
trace each way. The dies must support ONFI timing mode 4 with tREA of at most
20 ns, tADL of at most 70 ns and tWHR of at most 60 ns in that mode. A die whose
datasheet needs longer waits needs a change in the sequencer.

Power-up
========

1. Hold ``rst_n`` and ``jtag_trst_n`` low while the supplies ramp. The order of
   the core and I/O supplies is free.
2. Start ``clk``, ``hclk`` and ``rclk`` once both supplies are in range, and
   keep ``rst_n`` low for at least 80 ns more. ``nand_wp_n`` is low while
   ``rst_n`` is low, which protects the dies while their supply settles.
3. Release ``jtag_trst_n`` with ``jtag_tms`` = 1, or give five ``tck`` edges
   with ``jtag_tms`` = 1.
4. Release ``rst_n``. The map sweep takes 512 ``clk`` cycles and NAND init
   about 5 us plus the dies' reset and feature times.
5. The driver restores the map and sends map restored. The host port opens
   when that reaches it.

Driver obligations
==================

The driver talks to the chip only through the ring. After every ``rst_n`` and
every exit from the MBIST instruction it must

1. poll status until sweep done and NAND init done are both 1,
2. restore the page map with map write commands, from its own copy and from
   the spare bytes of every page it has pushed since that copy was last
   brought up to date. For each logical page the copy whose byte 1 has the
   upper nibble ``Ah`` and the highest sequence number in bytes 2 to 5 is the
   current one,
3. set the sequence number above the highest one it has read,
4. push free pages, which must be erased and neither mapped nor already in
   the list, and
5. send map restored.

In operation it must keep the free list from running empty (a write-back
waits for a free page, and a fill that needs its frame waits with it), pop
retired pages (a write-back waits while the retired list of eight is full),
erase a block only when every page in it is retired or was never used, and
push the erased pages back. An erase that fails marks a bad block, and its
pages must not be pushed again. Only one command is outstanding at a time, so
after each command the driver sends nop frames until done is 1, and resends any
command answered with busy.

Map writes after map restored are applied in order with the chip's own map
updates and should be avoided. The chip has no flush command, and a reset
discards every cached page, so host data written since its page was last
programmed is lost at a reset.
