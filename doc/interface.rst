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
  cannot be pushed at that edge, because no credit is available, the request
  FIFO is full or a read is still outstanding.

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
     - end, the last chunk is pushed once a credit is available, the FIFO
       has room and no read is outstanding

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
consecutive edges with ``host_wait`` = 0. After the beat of the last word of a
chunk (address ``[1:0]`` = 3) ``host_wait`` is 1 again, and the next chunk is
requested at the following edge if ``host_ce_n`` is still 0 there. Byte
enables are ignored on reads.

A read hit gives its first beat at edge 8 at the latest, unless it follows an
abandoned read (below). The first beat of each further chunk follows the same
rule, counted from the edge that requests the chunk, so a burst over resident
data pauses after every fourth word. Example, a read of a resident word at *A*
with *A*\ ``[1:0]`` = 3, first beat at edge *k* with *k* at most 8:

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
     - beat, word *A*
   * - *k* + 1
     - 0
     - 0
     - 1
     - chunk *A*\ ``[21:2]`` + 1 requested, edge 0 of its count
   * - *k* + 2 on
     - 0
     - 0
     - 1
     - waiting for that chunk

A read of the chunk that is pending in the write path is answered with the
pending bytes laid over the core data and does not wait for a credit. A read of
another chunk goes ahead of the pending chunk, which is pushed only when no
read is outstanding and no read burst is in progress. Responses return in
request order.

A read burst may end before its data (``host_ce_n`` = 1 while ``host_wait`` =
1), and such a read is abandoned. Its request still completes inside the
device and its data are dropped. The device holds one read at a time, so the
chunk request of the next read burst is pushed only once that response has
returned, which for a miss is after its whole fill, and no write chunk is
pushed before then. The first beat of a read that waits in this way is not
held to edge 8.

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
loads a response frame. Between two load edges the driver shifts exactly 64
bits per device in the chain.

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
     - data, as listed per command, other bits ignored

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
     - ``[15]`` die, ``[14:6]`` block (``[5:0]`` sent, ignored by the die)
     - ``[0]`` erase failed
   * - 5
     - read spare
     - ``[15:0]`` physical page
     - ``[47:0]`` spare bytes 0 to 5 (columns 2050 to 2055), byte 0 in
       ``[7:0]``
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
     - busy: the command decoded at the previous load edge was refused and
       dropped
   * - ``[61]``
     - error: the last accepted command was a push and it was refused
   * - ``[60:48]``
     - 0
   * - ``[47:0]``
     - data of the last accepted command once done

The frame loaded at load edge *n* is shifted out before load edge *n* + 1. Its
busy bit tells whether the command decoded at edge *n* - 1 was refused, and
done, error and data give the state of the last accepted command just before
edge *n*. A push is done one ``rclk`` cycle after the load edge that accepts
it, so the response to a push sent in exchange *n* is shifted out during
exchange *n* + 2. A core request (codes 2 to 9) crosses to ``clk`` and is done
once the core's acknowledge has passed the ring's synchronizer. That takes a
few ``rclk`` cycles, and for erase and read spare the NAND operation as well.
Its result is in the first frame loaded after that, so the driver polls with
nop frames, which leave done, error and data as they are apart from the free
count.

At the load edge that accepts a push or a core request, done and error are
cleared, and so are the data of a core request. While a push or core request
is not done, or its acknowledge has not yet reached the response, every
command other than a nop or a reserved code is refused, and busy is set in the
next frame. A command decoded at the load edge that loads the first frame with
done = 1 is accepted. busy is rewritten at every load edge. The free count in
the data of a push or status is taken again at every load edge, nop frames
included. A push is refused (error = 1) when the list is full,
when the page is ``16'hFFFF``, or while the free list is not live, which is the
case while its ``clk`` side is in reset and for about eight ``rclk`` cycles
after both sides have left reset. A refused push changes nothing.

The core serves requests only after the map sweep, so a request sent in the
first 513 ``clk`` cycles after a reset completes when the sweep has ended.
Erase and read spare also wait for NAND init done, and for a fill or write-back
that wants the NAND at the same time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status bits
     - Meaning
   * - ``[0]``
     - map sweep done, always 1 in an answer because status is served only
       after the sweep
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
     - free count, 0 to 256, the prefetched head entry included
   * - ``[31:28]``
     - write-back slots in use, one bit per slot
   * - others
     - 0

The free list holds 256 entries. An entry whose complement check fails, or
that reads ``16'hFFFF``, is dropped at the pop and counted. The retired list
holds eight pages, which retired pops return in the order in which they were
retired. A retired pop of an empty list returns valid = 0 with
a meaningless page. A set sequence applies to the programs that the sequencer
accepts after it has been served, and a program accepted in the same cycle
keeps the old number. Map restored sets a bit that stays set until the next
reset of the ``clk`` domain, and ``core_ready`` rises when that bit and sweep
done are both 1.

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
     - driven by the die, captured 3.5 ``clk`` periods after ``nand_re_n``
       falls, while the next data-in period has begun

Every operation starts with a select period, an idle period in which the chip
enable of the addressed die falls. The chip enable rises at the start of the
first period after the operation has ended. After the closing D that is the
second period, since the last kept byte is taken in the first, and after init
the first period after its closing busy. Die 0's chip enable stays low from
its init's closing busy until die 1's select period, and no strobe reaches it
in between. At most one chip enable is low.
``nand_wp_n`` is 0 in reset and 1 from the first ``nclk`` period after it.
Ready/busy is synchronized by two ``nclk`` flops and is not looked at until
the tWB count has passed. No data are read from a die in mode 0.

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

In this table S is the select period, C a command period, A an address
period, W a data-out period, R a data-in period whose byte is kept and D a
data-in period whose byte is dropped. "Busy" is the tWB count of idle periods
followed by idle periods until the die is ready. tRHW also counts from the
closing D of the operation before, so one idle period can follow S. Column
address bytes come first (low, high), then three row bytes ``page[7:0]``,
``{1'b0, page[14:8]}`` and ``00h``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Periods
   * - init, each die in turn, mode 0
     - idle until the die is ready, S, C FFh, busy, C EFh, A 01h, tADL, W 04h,
       W 00h, W 00h, W 00h, busy. After die 1 the divider switches to
       ``clk``/3 at the end of its current period.
   * - read page
     - S, C 00h, A 00h, A 00h, A row x 3, C 30h, busy, R x 2,048, D
   * - program page
     - S, C 80h, A 00h, A 00h, A row x 3, tADL, W x 2,056 (data bytes 0 to
       2,047, ``FFh``, ``FFh``, spare bytes 0 to 5), C 10h, busy, C 70h,
       tWHR, R (status), D
   * - erase block
     - S, C 60h, A row x 3, C D0h, busy, C 70h, tWHR, R (status), D
   * - read spare
     - S, C 00h, A 02h, A 08h, A row x 3, C 30h, busy, R x 6, D

Status bit 0 set means the program or erase failed. Only one operation is on
the bus at a time. Every R period is followed at once by another R or by the
closing D, so that the die still holds each kept byte at the capture edge (it
holds a byte until tRLOH after the next falling ``nand_re_n``). A page read
therefore never pauses. If the core cannot give a byte during a program, idle
periods are inserted between W periods. Init waits for ready before RESET, so
a program that was under way when the chip was reset finishes before the die
is reset.
With SCAN loaded both chip enables are held at 1 and ``nand_wp_n`` at 0.

JTAG TAP
========

The TAP follows IEEE 1149.1. ``jtag_tms`` and ``jtag_tdi`` are sampled on the
rising edge of ``tck``. ``jtag_tdo`` changes on the falling edge, is always
driven, and is 1 outside Shift-IR and Shift-DR. The instruction decode and the
update stages change on the falling edge of ``tck`` in Update-IR and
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
     - holds the functional domains in reset while loaded, and until a
       started run has ended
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
10 the free list. Every instruction load and Test-Logic-Reset clear the start
bit. A run starts when the start bit changes from 0 to 1, takes 5,133 ``clk``
cycles from the first ``clk`` edge that samples it to done (43.50 us at
118 MHz), and always runs to its end. Done and fail then hold until the next
run starts or ``rst_n`` resets the engine. With MBIST loaded and the start
bit at 1, a new run starts when ``rst_n`` releases the engine. Done, running
and fail reach the register through a two-flop synchronizer on ``tck``.

The TAP's hold follows the instruction. It rises at the rising ``tck`` edge
that ends Update-IR of MBIST and falls at the rising edge that ends Update-IR
of any other instruction, or with a TAP reset. While the engine runs
and SCAN is not loaded, the functional domains are also held by the engine's
running flag, whatever the TAP does. Loading another instruction, a TAP reset
or a stopped ``tck`` during a run therefore leaves them held until the run
has ended. Loading SCAN during a run is outside the test procedure. The
tester's sequence for a run is in the test note.

Scan
----

With SCAN loaded, ``host_ad[7:0]`` are the scan inputs of chains 0 to 7,
``host_ad[15:8]`` the scan outputs of chains 0 to 7 (driven), and ``host_we_n``
the scan enable (1 = shift). Every functional clock pad runs at 25 MHz. Every
reset comes from ``rst_n`` directly. The chains, the shift procedure and the
rule for leaving SCAN are in the test note.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Rule
   * - ``rst_n``
     - Low for at least 80 ns with ``clk``, ``hclk`` and ``rclk`` running.
       Asynchronous assertion, release on the second rising edge of each
       domain's own clock, and the registers first act at the third (the
       ring's first shift is the third ``rclk`` edge after ``rst_n`` rises).
       ``nclk`` is stopped while ``rst_n`` is low, and its
       domain is released about 15 ``clk`` cycles after ``rst_n`` rises.
   * - ``jtag_trst_n``
     - Low for at least 40 ns. Resets the TAP alone. Hold ``jtag_tms`` = 1
       while it rises.
   * - MBIST hold
     - Holds the ``clk``, ``hclk``, ``rclk`` and ``nclk`` domains as ``rst_n``
       does while MBIST is loaded and, outside test mode, while the engine
       runs. The instruction takes effect at the second edge of each
       domain's clock after the TAP's hold rises, a run at once. A domain
       leaves reset at the second edge of its own clock after both have
       ended, and its registers first act at the third.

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
     - frames shift at once, pushes are refused until the free list is live,
       core requests complete after the sweep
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

One domain alone
----------------

From the pins, ``rst_n`` and the MBIST hold reset the four functional domains
together, but the domains enter and leave a reset at different times, so each
can be in reset while the others run. ``jtag_trst_n`` resets the TAP alone.
Each case is given here as the design behaves. No port accepts a transfer
while the logic behind it is in reset. A transfer that a port accepts after a
reset of another domain has begun is never lost to that reset, unless it
completed at the very edge in whose setup and hold window the reset began.
The logic behind the host port is its own pending chunk and held beat, and
behind a ring push it is the free list's write side.

Each crossing learns of the other side's reset through the live (and, at the
host port, ready) synchronizer of its own domain. The other side's reset
clears the first stage of that synchronizer, and the second stage, which only
the own domain's reset clears, takes the change at the next rising edge of
the own clock. That edge is called F below. It is the first edge after the
reset clears the first stage, or the second when the clear falls within the
setup and hold window of the first (about 0.1 ns at the slow corner). The
clear reaches the first stage some nanoseconds after the reset's own clock
edge (6.7 to 7.1 ns at the slow corner and 2.6 to 2.8 ns at the fast one at
the host port, in the timed simulation of release 1.1's final database), so
F is counted from the clear and not from that edge. Every register of the
domain still sees the other side live when it is clocked at F, and every one
sees it down from the edge after F on. The host port's live and ready flags
have first stages of their own and may fall one edge apart. Each is read at
one edge. ``core_ready`` at the host port falls with the earlier of the two,
and pushes follow the live flag's F. The other side's pointers and
toggles reach the domain through two-stage synchronizers, so a pointer that
the reset has cleared is seen two edges after it changes at the earliest,
after the port has closed. A second stage that samples the cleared first
stage inside its window settles within the setup slack of the paths that
start at it. At the slow corner in run r24 (first passes, commit 6a14068) that was 10.15 ns for
``u_core_live_sync`` and 11.07 ns for ``u_ready_sync`` at ``hclk``, 35.4 ns
for ``u_read_live_sync`` at ``rclk``, and 2.19 ns for ``u_host_up_sync`` and
4.82 ns for ``u_write_up_sync`` at ``clk``. A reset event is rare, so the
failure rate of this stage is negligible.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Behaviour while it is in reset alone and after it
   * - ``clk``
     - Every frame, write-combining entry and write-back slot, the retired
       list, the sequence number and map restored are lost, and the divider
       goes back to ``clk``/12. The NAND operation under way is cut, and the
       sequencer restarts with init, which waits for ready before RESET.
       The request FIFO and the free list are emptied. ``core_ready`` falls
       at the host port at the ``hclk`` edge F, so ``host_wait`` = 1 in every
       data phase from the second edge after F on. Pushes are refused with
       error from the ``rclk`` edge after F until the free list is live
       again, and core requests wait in the ring until the sweep has ended.
       The host port keeps its pending write chunk and pushes it once
       ``core_ready`` and a credit are back. A read burst that is still open
       when ``core_ready`` returns has its chunk requested again and then
       completes. The core's answer toggle and answer data keep their values,
       since only ``rst_n`` clears them. A core request that was answered
       before the reset is therefore not executed again, and one that was
       not yet answered is executed after the sweep and answered as usual,
       except that a map restored among them leaves the bit at 0. The host
       port opens only on a map restored that the driver sends after the
       reset, once it has restored the map.
   * - ``hclk``
     - ``host_wait`` = 1 and ``host_ad`` is not driven. The pending write
       chunk is lost. The core can still pop a request from the FIFO at the
       ``clk`` edge F, and the rest of the FIFO is emptied from the edge after
       it. A request that the core has popped completes there, and its
       response is dropped. The credits of writes dropped from the FIFO come
       back.
   * - ``rclk``
     - The ring register is cleared, ``ring_out`` = 0 and nothing is shifted.
       The controller can still pop the head of the free list at the
       ``clk`` edge F or F + 1. From the edge after that the list, the
       prefetched head included, is emptied. The request toggle and fields keep their values, since only
       ``rst_n`` clears them, so a core request under way completes in the
       core and its result is not reported. Commands are refused with busy
       until its answer has crossed.
   * - ``nclk``
     - The NAND pins go to their reset state and ready/busy reads busy. The
       sequencer is not told, so an operation under way is cut. This happens
       only while ``rst_n`` or the hold is being applied or released, when the
       sequencer is in reset too or is waiting in init for ready.
   * - ``tck``
     - The TAP goes to Test-Logic-Reset with IDCODE, ``test_mode`` = 0 and
       start = 0, and the TAP's hold falls at once. If MBIST was loaded and
       no run is under way, the functional domains leave the hold two edges
       of their own clocks later and restart with the map sweep. During a
       run the engine's running flag keeps them in reset until the run ends,
       and the run goes on to its end.

The table below gives, for a reset of the ``clk`` domain alone that begins
between two edges of the other clock, what becomes of each transfer by the
edge at which it crosses. Edges are counted from F. A transfer that the list
calls lost is lost without a report to the host. Where a reset begins inside
the window of an edge, F is that edge or the next, and both rows can apply.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Transfer
     - Edge
     - Outcome
   * - write chunk pushed into the request FIFO
     - F or earlier
     - lost with the FIFO, and its credit comes back. Its beats all
       completed before F.
   * - write chunk due to be pushed
     - after F
     - refused, so the chunk stays pending and is pushed once ``core_ready``
       and a credit are back
   * - write beat
     - F or F + 1
     - completes. It joins the pending chunk, or, where it starts a new chunk
       that cannot be pushed, is held beside it. Both are kept.
   * - write beat
     - F + 2 and later
     - ``host_wait`` = 1, the host holds the beat until ``core_ready``
   * - read request pushed into the FIFO and not yet answered
     - F or earlier
     - lost, and requested again once ``core_ready`` returns if its burst is
       still open
   * - read response whose toggle crossed before F
     - before F
     - given to the host
   * - read response whose toggle crosses at F or later
     - F or later
     - dropped. The read is requested again as above.
   * - write credit returned by the core
     - any
     - every credit comes back, by the return or by the FIFO's drop, once
       both sides are live
   * - free-list push taken by the list (at the ``rclk`` edge after its
       load edge)
     - F or earlier
     - reported done, and lost with the list. The push was accepted at its
       load edge, before the reset began. The driver pushes its free pages
       again after every ``clk`` reset.
   * - free-list push
     - after F
     - refused with error until the list is live again
   * - ring core request and its answer
     - any
     - as in the first table. The request and answer toggles and their
       fields are cleared only by ``rst_n``, so neither side's reset alone
       changes what the other side reads.
   * - map restored accepted by the ring before the ``clk`` domain left
       reset, and not yet answered
     - any
     - executed after the sweep and reported done, but status bit 1 and
       ``core_ready`` stay 0 until the driver sends map restored again after
       restoring the map

After its own reset the ``clk`` side of the request FIFO and of the free list
follows the write pointer for six more ``clk`` cycles than it takes to see the
other side up, at least 76 ns from the start of the shortest reset (one
``clk`` period). A push at F reaches it within 28.5 ns (request FIFO) or
48 ns (free list) at the slow corner, so it is always dropped with the rest.

For a reset of the ``hclk`` or the ``rclk`` domain alone the ``clk`` side
sees it at its own edge F in the same way. The core pops at most one request
from the FIFO at F, or takes the head of the free list at F or F + 1, and
both are complete and correct, since the storage of the FIFO and of the list
is not cleared by either reset.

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
     - served in FIFO order, sees the write. The write may wait at the head
       for up to 3 ``clk`` cycles, and the read still gives its first beat by
       edge 8.
   * - Read after a read burst that ended before its data
     - the second read is pushed only once the first has been answered, for
       a miss after its fill. The first response is dropped, the second read
       gets its own data, and its first beat is not held to edge 8.
   * - Read of a line held in a write-combining entry, also during its flush
     - the entry's bytes are laid over the bank data until its last bank
       write
   * - Write to a line that the line writer is writing
     - waits at the FIFO head until that line write is done (1 cycle, 2 at
       ``MERGE_BYTES`` = 32), then goes into a write-combining entry
   * - Read or write of a page being filled
     - a read is answered only once its line has landed, and host bytes are
       merged over the NAND bytes whatever the order of landing and writing
   * - Read in the victim commit cycle of a fill
     - hits the victim's old page, which is clean and still in the banks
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
   * - Fill map read and a write-back's map read or map write
     - the map serves the fill, then the write-back, then the ring. Once the
       write-back's map read has been taken, the fill and the ring wait until
       its map write has been taken, so no map operation falls between the
       two, and the write-back moves on only when its own request is taken.
   * - Ring map write and a write-back of the same logical page
     - applied in ``clk`` order, the later one holds. A ring map write never
       falls between the write-back's map read and map write. A map write to
       a resident page is not seen by the cache, so the driver writes map
       entries only before map restored.
   * - Ring map read during a write-back of that page
     - returns the old page until the program has passed, the new one after
   * - Ring erase or read spare and a fill or write-back
     - one NAND operation at a time. A fill or write-back waiting at the same
       time goes first. The device does not check that an erased block holds
       no mapped or listed page.
   * - Push (``rclk``) and pop (``clk``) of the free list
     - different entries always. An entry is popped only after its write is
       seen through the Gray pointer, a full list refuses the push.
   * - Set sequence and a program under way
     - the program keeps the number it was issued with
   * - Ring command while a push or core request is not done
     - refused, busy in the next response
   * - Host burst while the ``clk`` domain is in reset or in the sweep
     - ``host_wait`` = 1, nothing is pushed, from the second ``hclk`` edge
       after the port has seen the reset (One domain alone)
