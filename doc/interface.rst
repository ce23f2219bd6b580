========================
Archerfish-NFC interface
========================

Archerfish-NFC has four interfaces: the host bus on ``hclk``, the register ring
on ``rclk``, the ONFI bus to two NAND dies on ``clk``/3, and the JTAG TAP on
``tck``. In test mode some host pads carry scan. Every rule below can be
checked at the pins or through the ring and TAP registers.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 118 MHz, duty 47% to 53%
   * - ``hclk``
     - in
     -
     - host bus clock, 50 MHz
   * - ``rclk``
     - in
     -
     - ring clock, 25 MHz
   * - ``tck``
     - in
     -
     - JTAG clock, 25 MHz
   * - ``rst_n``
     - in
     - async
     - functional reset, low active
   * - ``host_ce_n``, ``host_adv_n``, ``host_we_n``, ``host_oe_n``
     - in
     - ``hclk``
     - chip enable, address valid, write, output enable, low active
   * - ``host_a[21:16]``
     - in
     - ``hclk``
     - upper word address
   * - ``host_ad[15:0]``
     - io
     - ``hclk``
     - address ``[15:0]`` in the address phase, then data
   * - ``host_be_n[1:0]``
     - in
     - ``hclk``
     - byte enables of a write beat, ``[0]`` for ``host_ad[7:0]``
   * - ``host_wait``
     - out
     - ``hclk``
     - beat not taken at this edge
   * - ``ring_in``, ``ring_ld``
     - in
     - ``rclk``
     - ring data in, frame load
   * - ``ring_out``
     - out
     - ``rclk``
     - ring data out
   * - ``nand_dq[7:0]``
     - io
     - ``nclk``
     - ONFI data
   * - ``nand_cle``, ``nand_ale``
     - out
     - ``nclk``
     - command and address latch enables
   * - ``nand_we_n``, ``nand_re_n``
     - out
     - ``nclk``
     - write and read strobes
   * - ``nand_ce_n[1:0]``
     - out
     - ``nclk``
     - chip enable of die 0 and die 1
   * - ``nand_wp_n``
     - out
     - ``nclk``
     - write protect, low active
   * - ``nand_rb_n[1:0]``
     - in
     - async
     - ready/busy of die 0 and die 1 (open drain, pulled up on the board)
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - ``tck``
     - TAP mode select and data in
   * - ``jtag_tdo``
     - out
     - ``tck``
     - TAP data out, changes on the falling edge
   * - ``jtag_trst_n``
     - in
     - async
     - TAP reset, low active

Pin timing
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pins
     - Timing against the rising edge of their clock
   * - host inputs
     - change no earlier than 2 ns and no later than 10 ns after an edge
   * - host outputs
     - valid no later than 12 ns after the launching edge (8 ns before the
       next), held until the next edge
   * - ring and JTAG inputs
     - change no earlier than 0 ns and no later than 45% of the period
       (18 ns) after an edge
   * - ``ring_out``
     - valid no later than 60% of the period (24 ns) after the launching edge
   * - ``jtag_tdo``
     - launched on the falling edge of ``tck``, valid no later than 60% of
       the period (24 ns) after it, sampled by the tester on the next falling
       edge
   * - NAND pins
     - given by the period sequences below

Host bus
========

All host pins are sampled and driven at the rising edge of ``hclk``. Edges of
a burst are numbered from its address phase, edge 0. A word address has 22
bits, ``{host_a[21:16], host_ad[15:0]}``, and is byte address ``[22:1]``. The
word holds the byte at the even address in ``host_ad[7:0]``.

Phases
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Phase
     - Rule
   * - idle
     - ``host_ce_n`` = 1. The device drives ``host_wait`` = 0 after an edge
       that saw ``host_ce_n`` = 1, and does not drive ``host_ad``.
   * - address phase
     - The first edge with ``host_ce_n`` = 0 and ``host_adv_n`` = 0 outside a
       burst is edge 0. It samples the word address and ``host_we_n``
       (0 = write burst, 1 = read burst). ``host_wait`` at edge 0 has no
       meaning.
   * - data phase
     - Edges 1, 2 and on while ``host_ce_n`` = 0. ``host_adv_n`` is 1.
   * - beat
     - An edge of the data phase at which ``host_wait`` = 0. ``host_wait`` is
       a registered output, set after the previous edge. After every beat the
       word address increments by one, across chunk, line and page
       boundaries, and wraps from ``22'h3FFFFF`` to 0.
   * - end
     - The first edge with ``host_ce_n`` = 1 ends the burst and transfers no
       beat. The next address phase may be the following edge after a write
       burst, and the second edge after the end at the earliest after a read
       burst (bus turnaround).

Write burst
-----------

At each beat the device takes ``host_ad`` and ``host_be_n``. A byte enable of
0 writes the byte, and a beat with both enables at 1 moves the address only.
Beats collect in one pending chunk (8 bytes and a mask). The chunk is pushed
toward the core, which costs one write credit, when a beat goes to another
chunk or when the burst has ended. The device sets ``host_wait`` = 1 for a beat
that it cannot take, which is the case when

* the port is not ready (reset, or ``core_ready`` = 0), or
* the beat goes to a chunk other than the pending one and the pending chunk
  cannot be pushed at that edge, because no credit is available or a read is
  still outstanding.

Example, a write of three beats from word address *A* with *A*\ ``[1:0]`` = 2,
with a credit available:

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Edge
     - ``ce_n``
     - ``adv_n``
     - ``wait``
     - Event
   * - 0
     - 0
     - 0
     - x
     - address *A*, ``we_n`` = 0
   * - 1
     - 0
     - 1
     - 0
     - beat to *A*, pending chunk *A*\ ``[21:2]``
   * - 2
     - 0
     - 1
     - 0
     - beat to *A* + 1, same chunk
   * - 3
     - 0
     - 1
     - 0
     - beat to *A* + 2, pending chunk pushed, new chunk opened
   * - 4
     - 1
     - x
     - 0
     - end, the last chunk is pushed when a credit is available

Without a credit at edge 3, ``host_wait`` is 1 from edge 3 until the edge
after the credit arrives, and the host holds the beat.

Read burst
----------

The address phase pushes the read of its chunk at edge 0. The host sets
``host_oe_n`` = 0 from edge 1 on. ``host_ad`` is driven by the device after
each edge of the data phase that saw ``host_ce_n`` = 0 and ``host_oe_n`` = 0,
and released after an edge that saw either at 1. ``host_wait`` is 1 until the
word is in the output register, and at the beat ``host_ad`` holds the word of
the current address. The remaining words of the same chunk follow at
consecutive edges with ``host_wait`` = 0. The beat of the last word of a chunk
(address ``[1:0]`` = 3) requests the next chunk, and ``host_wait`` is 1 again
until it has returned. Byte enables are ignored on reads.

A read hit gives its first beat at edge 8 at the latest, and so does the first
beat after a chunk change (counted from the last beat of the previous chunk).
Example, a read of a resident word at *A* with *A*\ ``[1:0]`` = 3, first beat
at edge *k* with *k* at most 8:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 52

   * - Edge
     - ``ce_n``
     - ``oe_n``
     - ``wait``
     - Event
   * - 0
     - 0
     - 1
     - x
     - address *A*, ``we_n`` = 1, chunk request pushed
   * - 1 to *k* - 1
     - 0
     - 0
     - 1
     - waiting, ``host_ad`` driven by the device from after edge 1
   * - *k*
     - 0
     - 0
     - 0
     - beat, word *A*, next chunk requested
   * - *k* + 1 on
     - 0
     - 0
     - 1
     - waiting for chunk *A*\ ``[21:2]`` + 1

A read of the chunk that is pending in the write path is answered with the
pending bytes laid over the core data and does not wait for a credit. A read of
another chunk goes ahead of the pending chunk. Responses return in request
order. A read burst may end before its data (``host_ce_n`` = 1 while
``host_wait`` = 1). Its request still completes inside the device and its data
are dropped, so the next read burst gets its data after that response, and a
write chunk is not pushed until it has returned.

Not ready
---------

While the ``hclk`` domain is in reset ``host_wait`` = 1 and ``host_ad`` is not
driven. While ``core_ready`` = 0 (after every reset until the map sweep has
ended and the driver has set map restored) ``host_wait`` = 1 at every data
phase edge, so no beat completes and no request is pushed. A read whose address
phase falls in that time is pushed at the first edge of its burst with
``core_ready`` = 1.

Ring
====

The ring is a 64-bit shift register per device on ``rclk``. At every rising
edge with ``ring_ld`` = 0 it shifts left, taking ``ring_in`` into bit 0, and
``ring_out`` is bit 63 of the register. Frames are therefore sent and received
MSB first. At a rising edge with ``ring_ld`` = 1 the register does not shift. It
decodes the command in bits ``[63:60]`` of the frame that was shifted in and
loads the response of the previous command. Between two load edges the driver
shifts exactly 64 bits per device in the chain.

Command frame
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[63:60]``
     - command
   * - ``[59:48]``
     - logical page (map read, map write)
   * - ``[47:0]``
     - data, as listed per command

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Code
     - Command
     - Request data
     - Response data
   * - 0
     - nop
     -
     - unchanged
   * - 1
     - push free page
     - ``[15:0]`` physical page
     - ``[8:0]`` free count
   * - 2
     - map read
     - logical page in ``[59:48]``
     - ``[15:0]`` map entry
   * - 3
     - map write
     - logical page in ``[59:48]``, ``[15:0]`` entry
     - 0
   * - 4
     - erase block
     - ``[15]`` die, ``[14:6]`` block (``[5:0]`` ignored)
     - ``[0]`` erase failed
   * - 5
     - read spare
     - ``[15:0]`` physical page
     - ``[47:0]`` spare bytes 0 to 5, byte 0 in ``[7:0]``
   * - 6
     - set sequence
     - ``[31:0]`` next sequence number
     - 0
   * - 7
     - map restored
     -
     - 0
   * - 8
     - status
     -
     - status word
   * - 9
     - retired pop
     -
     - ``[16]`` valid, ``[15:0]`` page
   * - 10 to 15
     - reserved
     -
     - treated as nop

Response frame
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[63]``
     - done: the last accepted command has completed
   * - ``[62]``
     - busy: the command of the previous frame was refused and dropped
   * - ``[61]``
     - error: the last accepted push was refused (list full or page
       ``16'hFFFF``)
   * - ``[60:48]``
     - 0
   * - ``[47:0]``
     - data of the last accepted command once done

Codes 2 to 9 are core requests and cross to ``clk``. At the load edge that
accepts one, done, error and data are cleared, and done is set with the data
when the core has answered. A push completes one ``rclk`` cycle after its load
edge. While a push or a core request is not done, every command other than a
nop or reserved code is refused. A nop leaves done, error and data as they
are, so the driver polls with nop frames. busy is rewritten at every load edge.
Core requests are served only after the map sweep, so a request sent in the
first 512 ``clk`` cycles after a reset completes when the sweep has ended.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status bits
     - Meaning
   * - ``[0]``
     - map sweep done
   * - ``[1]``
     - map restored
   * - ``[2]``
     - NAND init done
   * - ``[3]``
     - the last erase failed
   * - ``[4]``
     - retired list not empty
   * - ``[15:8]``
     - free-list entries rejected at the pop, saturating at 255
   * - ``[24:16]``
     - free count, 0 to 256, as seen on ``rclk`` at the load edge
   * - ``[31:28]``
     - write-back slots in use, one bit per slot
   * - others
     - 0

The free list holds 256 entries. A push of ``16'hFFFF`` or into a full list
sets error and changes nothing. An entry whose complement check fails is
dropped at the pop and counted. The retired list holds eight pages, and a
retired pop of an empty list returns valid = 0. Set sequence applies to
programs issued after it completes. Map restored sets a bit that stays set
until the next reset of the ``clk`` domain, and ``core_ready`` rises when that
bit and sweep done are both 1.

While ``rclk`` is in reset the register does not shift, no command is taken and
``ring_out`` = 0.

NAND bus
========

Each ``nclk`` period (25.422 ns in mode 4, 101.69 ns in mode 0) is one of five
kinds. Outputs change at the rising edge of ``nclk`` that starts the period.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 20 20 30

   * - Kind
     - CLE
     - ALE
     - ``nand_we_n``
     - ``nand_re_n``
     - ``nand_dq``
   * - idle
     - 0
     - 0
     - 1
     - 1
     - not driven
   * - command
     - 1
     - 0
     - low first half
     - 1
     - driven, command byte
   * - address
     - 0
     - 1
     - low first half
     - 1
     - driven, address byte
   * - data out
     - 0
     - 0
     - low first half
     - 1
     - driven, data byte
   * - data in
     - 0
     - 0
     - 1
     - low first half
     - driven by the die, captured at the end of the period

``nand_ce_n`` of the addressed die falls at the start of an idle period before
the first command of an operation and rises after its last period. At most one
chip enable is low. ``nand_wp_n`` is 0 in reset and 1 from the first ``nclk``
period after it. Ready/busy is synchronized by two ``nclk`` flops and is not
looked at until the tWB wait has passed.

Waits, in idle ``nclk`` periods:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Wait
     - Mode 0
     - Mode 4
   * - after the last address, before the first data out (tADL)
     - 1
     - 2
   * - after 70h, before the status read (tWHR)
     - 1
     - 2
   * - after a data in, before the next command, address or data out (tRHW)
     - 2
     - 4
   * - ready/busy ignored after a command period (tWB)
     - 4
     - 6

Sequences
---------

In this table C is a command period, A an address period, W a data-out period,
R a data-in period, and "ready" waits for the die's ready. Column address
bytes come first (low, high), then three row bytes ``page[7:0]``,
``{1'b0, page[14:8]}`` and ``00h``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Periods
   * - init, each die in turn, mode 0
     - ready, C FFh, ready, C EFh, A 01h, tADL, W 04h, W 00h, W 00h, W 00h,
       ready. After die 1 the divider switches to ``clk``/3.
   * - read page
     - C 00h, A 00h, A 00h, A row x 3, C 30h, ready, R x 2,048
   * - program page
     - C 80h, A 00h, A 00h, A row x 3, tADL, W x 2,054 (data bytes 0 to
       2,047, spare bytes 0 to 5), C 10h, ready, C 70h, tWHR, R (status)
   * - erase block
     - C 60h, A row x 3, C D0h, ready, C 70h, tWHR, R (status)
   * - read spare
     - C 00h, A 00h, A 08h, A row x 3, C 30h, ready, R x 6

Status bit 0 set means the program or erase failed. Only one operation is on
the bus at a time. If the core cannot take or give a byte, idle periods are
inserted between data periods. Init waits for ready before RESET, so a program
that was under way when the chip was reset finishes before the die is reset.

JTAG TAP
========

The TAP follows IEEE 1149.1. ``jtag_tms`` and ``jtag_tdi`` are sampled on the
rising edge of ``tck``. ``jtag_tdo`` changes on the falling edge, is always
driven, and is 1 outside Shift-IR and Shift-DR. The instruction register and
the update stages change on the falling edge of ``tck`` in Update-IR and
Update-DR. Registers shift LSB first.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Opcode
     - Instruction
     - Data register
     - Effect
   * - 0001
     - IDCODE
     - 32 bits
     - selected after reset, captures ``32'h1A4F_0001``
   * - 1111
     - BYPASS
     - 1 bit
     - captures 0
   * - 1000
     - MBIST
     - 14 bits
     - holds the functional domains in reset while loaded
   * - 1001
     - SCAN
     - BYPASS
     - ``test_mode`` = 1 while loaded
   * - others
     - BYPASS
     - 1 bit
     -

The instruction register is 4 bits and captures ``0001``. The IDCODE holds
version 1 in ``[31:28]``, part number ``16'hA4F0`` in ``[27:12]``, a
manufacturer code of 0 in ``[11:1]`` and 1 in ``[0]``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - MBIST bits
     - Capture
     - Update
   * - ``[0]``
     - start bit as last written
     - start
   * - ``[1]``
     - done
     -
   * - ``[2]``
     - running
     -
   * - ``[13:3]``
     - fail of macros 0 to 10 (bit 3 + *i* for macro *i*)
     -

Macros 0 to 7 are banks 0 to 7, 8 and 9 the page map (``lpn[11]`` = 0 and 1),
10 the free list. A run starts when the start bit changes from 0 to 1, takes
about 5,130 ``clk`` cycles, and always runs to its end. Done and fail then hold
until the next run starts or ``rst_n`` resets the engine. Test-Logic-Reset
clears start.

MBIST sequence: reset the TAP, load MBIST, write the MBIST register with start
= 0 and then with start = 1, wait at least 50 us with ``clk`` at 118 MHz (1,250
``tck`` cycles at 25 MHz), and read the register while writing start = 1 again.
A pass reads done = 1, running = 0 and all fail bits 0. Then load another
instruction, which releases the functional domains.

Scan
----

With SCAN loaded, ``host_ad[7:0]`` are the scan inputs of chains 0 to 7,
``host_ad[15:8]`` the scan outputs of chains 0 to 7 (driven), and ``host_we_n``
the scan enable (1 = shift). Every functional clock pad runs at 25 MHz. Every
reset comes from ``rst_n`` directly. The chain order is written by the scan
stitching step and handed over with the test note.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Rule
   * - ``rst_n``
     - Low for at least 80 ns with ``clk``, ``hclk`` and ``rclk`` running.
       Asynchronous assertion, release on the second or third rising edge
       of each domain's own clock.
   * - ``jtag_trst_n``
     - Low for at least 40 ns. Resets the TAP alone. Hold ``jtag_tms`` = 1
       while it rises.
   * - MBIST instruction
     - Holds ``clk``, ``hclk``, ``rclk`` and ``nclk`` domains as ``rst_n``
       does, from two or three cycles after Update-IR to two or three cycles
       after the instruction changes.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - In reset
     - First cycles after reset
   * - host bus
     - ``host_wait`` = 1, ``host_ad`` not driven
     - ``host_wait`` = 0 while idle, 1 in every data phase until
       ``core_ready``
   * - ring
     - no shift, ``ring_out`` = 0, no command taken
     - frames shift at once, core requests complete after the sweep
   * - NAND
     - chip enables 1, strobes 1, CLE and ALE 0, ``nand_wp_n`` 0,
       ``nand_dq`` not driven
     - ``clk``/12, init of die 0 then die 1
   * - TAP (``jtag_trst_n``)
     - Test-Logic-Reset, IDCODE, ``jtag_tdo`` = 1
     -

A reset in the middle of a NAND strobe can cut the pulse short. The die is
then reset by init before any other command. A reset of the ``clk`` domain
discards every cached page, so the host sees the NAND copy, or ``FFh`` for an
unmapped page, after the driver has restored the map.

Where requests meet
===================

Every read returns, for each byte, the value of the last write beat to that
byte that completed before the read's address phase, wherever that byte is
held. The cases below give the outcome, or state that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Read of a chunk pending in the host port
     - pending bytes laid over the response, no credit wait
   * - Read behind a write in the request FIFO
     - served in FIFO order, sees the write
   * - Read of a line held in a write-combining entry, also during its flush
     - the entry's bytes are laid over the bank data until its line write has
       reached the banks
   * - Read or write of a page being filled
     - a read is answered only once its line has landed, and host bytes are
       merged over the NAND bytes whatever the order of landing and writing
   * - Read of a page under write-back
     - hits the pinned frame, never the NAND copy
   * - Write to a page under write-back
     - lands in the pinned frame and marks its line dirty. The programmed copy
       of that line may hold the old or the new bytes (order free), and the
       frame stays dirty, so it is written back again later.
   * - Host read and a fill or flush line write on the bank ports
     - the read goes first, the line write waits one cycle, no visible effect
   * - Two misses to one page
     - one fill, both requests served from it
   * - Ring map write and a write-back of the same logical page
     - applied in ``clk`` order, the later one holds. The driver writes map
       entries only before map restored, when no page is resident, so the
       case does not arise in normal use.
   * - Ring map read during a write-back of that page
     - returns the old page until the program has passed, the new one after
   * - Ring erase or read spare and a fill or write-back
     - one NAND operation at a time, order free. The device does not check
       that an erased block holds no mapped or listed page.
   * - Push (``rclk``) and pop (``clk``) of the free list
     - different entries always. An entry is popped only after its write is
       seen through the Gray pointer, a full list refuses the push.
   * - Set sequence and a program under way
     - the program keeps the number it was issued with
   * - Ring command while a push or core request is not done
     - refused, busy in the next response
   * - Host burst while the ``clk`` domain is in reset or in the sweep
     - ``host_wait`` = 1, nothing is pushed
