============================
Archerfish-NFC specification
============================

Design
======

Archerfish-NFC is a byte-addressable front cache for two SLC NAND dies in a
managed-NAND module. The host sees an 8 MiB window on a 50 MHz PSRAM-style bus
with 16 multiplexed address and data lines, 6 upper address lines, two byte
enables and a wait line. Sixteen page frames of 2 KB are held on chip in eight
512x64 banks. A miss reads the page over an 8-bit ONFI bus, merges any buffered
host bytes into each line as it lands, and victims are programmed out of place
to fresh physical pages taken from a free-page list. The host driver keeps that
list filled through a daisy-chained register ring on its own clock.

The chip is built on IHP SG13G2 with 74 pads, seal ring and fill. The core runs
at 118 MHz. It is placed and routed flat as one sign-off level (``archerfish``),
with the top module ``archerfish_chip`` holding the pads and ``af_core``. The
merge width is the parameter ``MERGE_BYTES`` (64 planned, 32 allowed, which
halves the line rate).

What is seen at the pins and registers, bit by bit and cycle by cycle, is
specified in the interface document.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Module
     - Clock
     - Function
   * - ``af_host``
     - ``hclk``
     - Bus phases, burst addressing, byte enables, ``host_wait``, the pending
       write chunk and the read data register.
   * - ``af_host_cdc``
     - ``hclk``, ``clk``
     - Request FIFO of four entries (flop storage, Gray pointers), response
       holding register with toggle handshake, write credit counter.
   * - ``af_dir``
     - ``clk``
     - Sixteen directory entries (logical page, state, LRU order, 32-bit dirty
       line bitmap) compared in one cycle with the four write-back slots.
   * - ``af_ctrl``
     - ``clk``
     - Hit and miss handling, victim choice, fill and write-back scheduling,
       write-back slots, page map and free list use, ring requests, retired
       list, sequence number.
   * - ``af_wcb``
     - ``clk``
     - Two write-combining entries of 64 bytes and a byte mask each.
   * - ``af_store``
     - ``clk``
     - Eight bank wrappers, read capture at each bank, line write register,
       merge of ``MERGE_BYTES`` per cycle, word select toward the host.
   * - ``af_map``
     - ``clk``
     - Page map on two 512x64 macros and the sweep that clears it.
   * - ``af_freelist``
     - ``rclk``, ``clk``
     - Free-page list on the 256x32 two-port macro, Gray pointers, checked
       head register.
   * - ``af_ring``
     - ``rclk``
     - 64-bit ring register, command decode, free-page push, core request
       channel.
   * - ``af_nand``
     - ``clk``
     - Command sequencer for both dies: init, read page, program page, erase
       block, read spare, status, and the read capture register on a falling
       ``clk`` edge.
   * - ``af_nand_phy``
     - ``nclk``
     - One byte per ``nclk`` period at the output pins, strobe gates,
       ready/busy synchronizers.
   * - ``af_mbist``, ``af_mbist_collar``
     - ``clk``
     - March C- sequencer and one collar per macro.
   * - ``af_tap``
     - ``tck``
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST and SCAN.
   * - ``af_clkrst``
     - all
     - ``nclk`` divider, test clock mux, reset synchronizers, MBIST hold.

SRAMs, clock gates, clock muxes, synchronizers and lockup latches sit behind
the wrappers ``af_sram_1p_512x64``, ``af_sram_2p_256x32``, ``af_clk_gate``,
``af_clk_or``, ``af_clk_mux``, ``af_sync`` and ``af_lockup``. Every macro
wrapper instantiates its macro as ``u_macro``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - pad ``clk``
     - 8.474 ns
     - directory, controller, store, map, NAND sequencer, free-list read
       port, MBIST
   * - ``nclk``
     - divider on ``clk``
     - 25.422 ns
     - NAND pin registers
   * - ``nclk_we``, ``nclk_re``
     - ``nclk`` through a clock gate and an inverter to ``nand_we_n`` and
       ``nand_re_n``
     - 25.422 ns
     - NAND strobes at the pins
   * - ``hclk``
     - pad ``hclk``
     - 20 ns
     - host interface
   * - ``rclk``
     - pad ``rclk``
     - 40 ns
     - ring, free-list write port
   * - ``tck``
     - pad ``tck``
     - 40 ns
     - TAP

The four pad clocks are mutually asynchronous, and every crossing goes through
a two-flop ``af_sync``, a Gray-coded pointer or a toggle handshake. Every SDC
uses exactly these clock names and no virtual clock.

``nclk`` is made from a rising-edge counter and a falling-edge register on
``clk`` joined by an OR gate (``u_nclk_gate``, ``sg13g2_or2_1`` inside
``af_clk_or``). At ``clk``/3 it rises at ``clk`` edge 1 and falls at edge 4,
so with a ``clk`` period *T* and high fraction *D* it is high for *T* (1 + *D*)
and low for *T* (2 - *D*), which is 12.71 ns each at 50%. Its rising edges
coincide with every third rising edge of ``clk``, so paths between the two
domains are timed as synchronous. Only rising edges of ``nclk`` clock
registers. ``nclk_tick`` is high in the ``clk`` cycle that ends with a rising
edge of ``nclk``.

After reset the divider runs at ``clk``/12 (50.84 ns high and low) because
the dies power up in timing mode 0. It changes ratio only where a period ends,
so no phase is ever shortened. It goes to ``clk``/3 once both dies have
accepted timing mode 4 and back to ``clk``/12 whenever the NAND sequencer is
reset. Only ``clk``/3 is timed because ``clk``/12 has the same edge alignment
and a longer period. The divider is reset by ``rst_n`` alone, through the
same synchronizer as the MBIST engine. ``nclk`` is therefore held low while
``rst_n`` is low and starts with a full high phase at the first ``clk`` edge
after the release, and it keeps running through the MBIST hold, so that the
``nclk`` domain sees the hold through its own synchronizer.

In ``shift`` and ``capture`` every clock pad runs at 25 MHz from the tester and
``u_nclk_mux`` takes ``nclk`` from ``clk``, the only clock mux in the design.
``nclk_tick`` is then held at 1. In ``mbist`` ``clk`` runs at 118 MHz and
clocks every macro's BIST port.

The ``clk`` tree starts at the southwest corner pad. A ``sg13g2_buf_16``
beside the pad drives the trunk, one unbuffered net of about 2,000 um on
TopMetal1 and TopMetal2 over the macro strips (which block Metal1 to Metal4) to
the root buffers at the centre of the ``clk`` sinks, and the tree is built from
there with 250 um between buffers and at most eight sinks on a leaf, the kit's
fanout limit. The global router takes every net of the clock trees from the
timing graph and is given TopMetal1 and TopMetal2 for them, but it does not
keep to that range. In run r17 43 of the 230 mm of clock wire lay on those two
layers, and most of the rest on Metal2 and Metal3 near the register pins.
Signals use Metal2 to TopMetal1.
Macro clock pins are taken off their nets before the tree is built, and each
macro then gets a buffer of its own beside its pins, driven from the parent of
the nearest register leaf, so that it sees the registers' latency. The two
``nclk`` phase registers take their clock from a buffer of their own four
levels above their leaf, and the read strobe's clock gate and inverter stand
beside the ``nand_re_n`` pad (see Read capture). A clock net with more than
eight loads after the tree is split among buffers beside groups of its loads.

Each pad passes its falling edge about 0.6 ns after its rising edge, and a
falling-edge register sees an inverter more. The lockup latches and the TAP's
falling-edge registers therefore take their clock from a buffer of their own,
driven from the tree net whose arrival brings their falling edge to the median
of the domain's rising-edge registers. The NAND read capture registers are
taken up the tree the same way, to 0.5 ns after that median (see Read
capture). In ``shift`` and ``capture`` the
``nclk`` clock mux passes ``clk`` to the ``nclk`` registers, and its test input
is taken from the tree net whose arrival, with the mux and the ``nclk`` tree
behind it, brings them to the median of the ``clk`` domain. A register more
than 150 um from the buffer of its clock net gets a buffer of its own. After
detailed routing, the ECO stage times the extracted tree once more and moves
each ``clk`` leaf buffer whose latest register lies more than 0.3 ns after
that median up by one to three levels, as a sibling of its former parent, at
most one to a net, within the fanout limit and onto a net with a pin within
200 um of the leaf, so that its new input wire stays short.

The insertion delay from the ``clk`` pad is at most 3.5 ns, and the skew at
most 0.7 ns in each domain at every corner and mode. Skew is the spread of the
late arrivals of each sink's active edge, counted from the clock's source edge
at its pad: every register clock pin (the pin's falling edge for a
falling-edge register, whose latency counts from the falling edge at the pad),
every lockup latch's gate, and every macro clock pin, BIST clock pins
included. Two groups are clocked apart on purpose for pin timing: the
``nclk`` phase registers (``rise_phase`` and ``fall_phase``, see Read capture)
and the NAND read capture registers (``read_byte``), which take the byte on
the falling edge inside the dies' data window. The skew is given both without
them and over every sink, and the 0.7 ns limit binds both. Each of their
arrivals must also lie within 1.0 ns of the median of the rest of the
domain, and the insertion delay counts them. The same registers are listed as
clocked apart in the sign-off configuration, which leaves them out of the
port-register spread.

Clock duty and the strobe pulses
--------------------------------

The strobes are low while ``nclk`` is high, so the ``clk`` duty sets the strobe
pulse widths. The die needs a low pulse of at least 12 ns (tWP, tRP) and a high
pulse of at least 10 ns (tWH, tREH) in mode 4. The ``clk`` high fraction at the
pad must lie between 47% and 53%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Strobe pulse at the ``nclk`` source
     - at 47%
     - at 50%
     - at 53%
   * - low, *T* (1 + *D*), needs 12 ns
     - 12.46 ns
     - 12.71 ns
     - 12.97 ns
   * - high, *T* (2 - *D*), needs 10 ns
     - 12.97 ns
     - 12.71 ns
     - 12.46 ns

At 47% the low pulse keeps 0.46 ns for the difference between the rising and
falling delays from the ``clk`` pad to each strobe pad (input pad, ``clk``
tree, ``u_nclk_gate``, strobe gate, inverter and output pad). The kit's input
pad has a slower falling than rising delay, which lengthens the low pulse, but
the margin does not rely on it. The pulse-width check runs on the routed
database at the slow and fast corners, at both ``nand_we_n`` and
``nand_re_n``, and fails when

* *T* (1 + 0.47) + d(``clk`` fall to strobe rise) - d(``clk`` rise to strobe
  fall) is below 12.0 ns, or
* *T* (2 - 0.53) + d(``clk`` rise to strobe fall) - d(``clk`` fall to strobe
  rise) is below 10.0 ns,

with each delay taken at its late or early value, whichever shortens the pulse.
The ``clk`` input transition used is the one given to integration (1 ns). The
check is ``scripts/strobe_pulse.tcl``; on the routed layout of run r6 the
narrowest pulses were 12.52 ns low at ``nand_we_n`` and 10.46 ns high at
``nand_re_n``, both at the slow corner. The period must also keep
tWC and tRC of 25 ns, so three ``clk`` periods must never add up to less than
25.0 ns, which leaves 0.42 ns for period jitter. The duty also moves the NAND
read capture edge (see Read capture).

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Conditions
   * - ``func``
     - ``clk`` 118 MHz, ``hclk`` 50 MHz, ``rclk`` 25 MHz, ``tck`` 25 MHz,
       ``nclk`` at ``clk``/3.
   * - ``shift``
     - SCAN instruction loaded (``test_mode`` = 1), every clock pad at 25 MHz,
       scan enable on ``host_we_n``, ``nclk`` = ``clk``.
   * - ``capture``
     - As ``shift`` with scan enable low, stuck-at capture at 25 MHz.
   * - ``mbist``
     - MBIST hold on, functional domains held in reset, ``clk`` at 118 MHz on
       every macro's BIST port.

Resets
======

There are two reset pins. ``rst_n`` resets every functional domain (``clk``,
``hclk``, ``rclk`` and ``nclk``), the MBIST engine and the ``nclk`` divider.
``jtag_trst_n`` resets the TAP alone, and ``rst_n`` never resets the TAP. The
MBIST hold puts the four functional domains in reset, but not the MBIST
engine, the divider or the TAP. It comes from the MBIST instruction and, for
as long as a run lasts, from the engine itself.

``rst_n`` asserts every reset at once and is released synchronously.
``af_clkrst`` has one two-flop synchronizer per functional domain and one for
the MBIST engine and the divider, each cleared by ``rst_n``. A domain leaves
reset at the second rising edge of its own clock after ``rst_n`` rises. The
``nclk`` domain counts ``nclk`` edges, which start only when the divider
leaves reset, so it is released about 15 ``clk`` cycles after ``rst_n``. The
instruction's hold enters through the synchronizer data inputs, so each
domain enters and leaves it at the second edge of its own clock after the
hold changes. The engine's running flag, a ``clk`` register, clears the four
functional synchronizers directly while it is 1, so the domains enter that
hold at once and leave it at the second edge of their own clocks after the
run has ended, if the instruction has been changed by then. In test mode
every reset output is ``rst_n`` directly and the running flag is ignored, so
that shifted scan data never reaches a reset.

``rst_n`` must stay low for at least 80 ns (two periods of ``rclk``, the
slowest functional clock), with ``clk``, ``hclk`` and ``rclk`` running. The
assertion clears every control flop within the delay of the reset tree. The
pulse is held for two periods of the slowest clock so that every synchronizer,
toggle and Gray pointer is held in reset across at least one whole period of
its own clock, and a pulse that only part of the reset tree has seen cannot
occur. A shorter pulse is not allowed. ``jtag_trst_n`` must stay low for at
least 40 ns (one ``tck`` period), and the TAP can also be reset by five
``tck`` edges with ``jtag_tms`` = 1.

Every crossing is built so that either end can be reset while the other runs.
The peer's state reaches each side through a live (or ready) synchronizer
whose first stage a reset of either domain clears and whose second stage only
the own domain's reset clears, so a reset on one side closes the other side's
port at the next edge of its own clock, at which every register of that side
sees the change. After both sides are out of reset, each waits until it has
seen the other side up, and two more cycles, before it takes part. The
``clk`` side of the request FIFO and of the free list waits six. Until then
the read pointer of the request FIFO and of the free list follows the write
pointer, which empties them. The registers that one side holds for the other
to read at any time, the ring's request toggle and fields and the core's
answer toggle and data, are cleared only by ``rst_n``. What each domain does
when it is reset alone, as happens while the domains enter and leave a reset
at different times, is given in the interface document for every port.
Release 1.1 cleared both stages of each live and ready synchronizer with the
other side's reset, so the port closed at once, but its registers could see
that change at different edges.

Any reset of the ``clk`` domain discards every frame, clean or dirty. Host data
written since its page was last programmed is lost, because the cache has no
flush command and writes back only on eviction.

Address map and memories
========================

A byte address has 23 bits: logical page ``lpn[22:11]`` (12 bits), line
``[10:6]`` (5 bits) and byte ``[5:0]``. A chunk is 8 bytes (one bank word) and
its address is byte address ``[22:3]``, that is ``{lpn, line, word}``, where
``word`` is also the bank index. The host bus carries the word address, byte
address ``[22:1]``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 40

   * - Memory
     - Macro
     - Count
     - Organisation
   * - page frames
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - bank *b* holds bytes 8\ *b* to 8\ *b* + 7 of every line, word address
       ``{frame[3:0], line[4:0]}`` in all banks
   * - page map
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 4096 entries of 16 bits, macro ``lpn[11]``, word ``lpn[10:2]``, lane
       ``lpn[1:0]`` at bits 16 lane + 15 to 16 lane
   * - free list
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - entry ``{~page, page}``, port A written on ``rclk``, port B read on
       ``clk``

A physical page has 16 bits: ``[15]`` die, ``[14:6]`` block (512 per die) and
``[5:0]`` page in block. ``16'hFFFF`` is the unmapped code and never a real
page, so the ring refuses it at the push and the free list rejects it at the
pop like a bad complement. Every macro ties ``A_DLY`` and ``B_DLY`` to 1. Frame
banks and page map are written with their bit masks, so a flush to a resident
line is one masked line write.

The page map is volatile. After every release of the ``clk`` reset ``af_map``
writes all ones to its 1,024 words (512 cycles, both macros at once), and
sweep done rises one cycle later, 513 cycles after the release. No map
operation is accepted before that. After the sweep the map serves one
operation at a time: a read returns its entry 3 cycles after it is accepted,
and a write takes one cycle.

The free list holds 256 entries, which leave it in the order in which they
were pushed. The ``clk`` side prefetches the head into a
register, checks it and counts rejected entries (saturating at 255). The head
entry still counts in the list and its macro word is not reused until it has
been popped or rejected.

Persistent page identity
------------------------

Every program writes eight bytes after the 2,048 data bytes. Columns 2048 and
2049 get ``FFh``, because column 2048 holds the ONFI factory bad-block marker
and any other value there makes a good block read as bad. The six spare bytes
follow at columns 2050 to 2055, so that the driver can rebuild the map after
a reset, and read spare starts at column 2050.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Spare byte
     - Contents
   * - 0
     - ``lpn[7:0]``
   * - 1
     - ``{4'hA, lpn[11:8]}``
   * - 2 to 5
     - 32-bit sequence number, byte 2 least significant

The sequence number is a counter in ``af_ctrl``. Every reset of the ``clk``
domain clears it, and the ring's set-sequence request loads it. It increments
at every program command that the NAND sequencer accepts, retries included,
and a program carries the value from before its own increment. An erased page
reads ``FFh`` in byte 1, so its tag nibble is never ``Ah``. For each logical
page the copy with a valid tag and the newest sequence number is the current
one. The counter wraps at 2\ :sup:`32`, so numbers are compared in
serial-number arithmetic, in which *a* is newer than *b* when (*a* - *b*) mod
2\ :sup:`32` is below 2\ :sup:`31`.

Pipeline and fixed figures
==========================

Lookup and frames
-----------------

The head of the request FIFO is looked up against the 16 directory entries,
the four write-back slots and both write-combining entries, and it is popped
in its lookup cycle when it can go. A frame is free, filling, valid (clean or
dirty by its line bitmap) or pinned. A pinned frame belongs to a write-back
slot and stays pinned until the program has passed and the page map holds the
new physical page, so a re-read of that logical page hits the frame through
the slot and never reads the stale NAND copy. A write to a pinned frame is
allowed and sets its line in the dirty bitmap, which was cleared when the slot
was allocated. When the program passes, the frame stays resident, and dirty if
any line was written meanwhile.

A fill takes a free frame when there is one, the lowest index first.
Otherwise it takes the least recently used clean frame among the movable
ones, which are those that are valid and neither filling, pinned, nor the
target of a write-combining entry that is waiting for its bank write. The
fill's commit cycle also starts a write-back when no frame is free, the least
recently used movable frame is dirty and a slot is free. The candidates are
registered one cycle ahead and checked again in the commit cycle, and one
commit can both start a write-back and take a clean victim. When there is no
clean victim the fill waits and tries again. Recency is kept in a 16 x 16 age
matrix, updated one cycle after every read or write hit and at every fill
start.

Fills run one at a time. A read miss at the FIFO head is served first, then a
write-combining entry that waits for a fill (entry 0 before entry 1). A fill
commits its victim, reads the map entry and, for a mapped page, issues the
NAND read. The NAND bytes are collected into a 64-byte line register, and
``fill_ready`` is high only while the fill owns the NAND and that register has
room. Each full line, merged with the write-combining bytes for it, is written
to all eight banks in one cycle (two at ``MERGE_BYTES`` = 32). An unmapped page
gets 32 line writes of all ones and no NAND read. The unmapped-page decision
reaches each 64-bit segment of the fill line through a register of its own,
so the line is set to ones a cycle after the map response, before its first
bank write. Lines land in order 0 to 31,
and a read of a filling page waits at the FIFO head until its line has landed.

Up to four write-backs are held in slots, allocated at the lowest free index.
The write-back engine serves one slot at a time, the lowest index first. When
a slot becomes active it pops a physical page from the free list and loads
line 0 of the frame into one of two line registers, and only then asks for
the NAND. Further lines are read into the other register while the sequencer
takes bytes, and the 2,048 data bytes are followed by the eight spare columns
(see Persistent page identity). Each 64-bit segment of a line register has a
load select and a shift select register of its own, loaded a cycle ahead, so
that no select drives more than the 64 flops of its segment. On pass the map entry of the logical page is
read, the new page is written to it, the old page (unless unmapped) is pushed
to the retired list of eight entries, and the slot ends, which unpins the
frame. The slot waits at that point while the retired list is full. On fail
the new page is pushed to the retired list, another page is popped and the
program starts again from line 0. The driver pops retired pages through the
ring.

The NAND, once free and after init done, is given to the fill first, then to
the write-back engine, then to a ring request, one operation at a time. The
page map takes requests in the same order. A write-back's map read and map
write are never separated by another map operation.

Write combining and ordering
----------------------------

The host port pushes a write chunk only against a write-combining credit
returned by the core, and otherwise holds ``host_wait``. The core returns one
credit per ``clk`` cycle while the free entries outnumber the credits
outstanding, and only while ``core_ready`` is 1, so two credits are out once
``core_ready`` has risen. ``core_ready`` is 1 when the map sweep is done and
the driver has set map restored, and a reset of the ``clk`` domain clears it.

A write chunk at the FIFO head goes into the entry that holds its line, or
else into a free entry. The entry waits (WAIT) if its page is missing, in which
case it asks for a fill, or if its line of a filling frame has not landed. It
is ready (READY, with its frame) otherwise. A WAIT entry is merged into its
fill line as that line lands and is freed then. It never becomes READY. A
READY entry is flushed by the line writer, which reads the entry's bytes when
the bank write is granted, so the entry itself is the flush line register. It
stays valid, is matched by every lookup and keeps its frame out of victim
choice until its last bank write, where its line is marked dirty and the
entry is freed. A read that matches an entry carries the entry's bytes and
mask for its chunk down the pipeline to the word select, which lays them over
the bank data. Each byte lane of the word select has its own one-hot select
register, decoded a stage ahead.

A write waits at the FIFO head in three cases:

* the line writer is writing the write's line (1 cycle at ``MERGE_BYTES`` = 64,
  2 at 32),
* a fill is in its victim commit cycle (1 cycle), because the frame states
  change in that cycle,
* no entry matches and none is free, which the credits prevent.

Reads never wait for these. A read in the commit cycle may still hit the
victim's old page, which is clean and still intact in the banks. A read
queued behind a waiting write is popped at most 3 cycles later than it would
otherwise be, which the read-hit budget below covers.

The bank ports serve a host read first, then a line write (a fill line before
a flush), then a write-back line read. A line write or line read that loses
its cycle is held.

Read-hit latency
----------------

A read hit must give its first beat within 8 ``hclk`` cycles of the address
phase at the worst phase of the two clocks. The path is as follows, with *N*
the number of ``clk`` edges from the edge at which the request becomes
visible at the FIFO head to the edge that loads the response register (the
``af_host_cdc`` holding register).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Time
   * - address phase, chunk request written into the FIFO
     - ``hclk`` edge 0
   * - Gray write pointer through two ``clk`` flops, head visible
     - at most 2 ``clk`` (16.9 ns) after edge 0
   * - lookup and pop, bank address register, SRAM access, capture at the
       bank, word select and overlay, ``rsp_send``, response register and
       toggle loaded
     - *N* ``clk`` after the head is visible
   * - toggle into the first and second ``hclk`` synchronizer flops
     - first ``hclk`` edge after, h1, and h2
   * - host output register loaded, ``host_wait`` low
     - h3
   * - first beat
     - h3 + 1

The beat is at edge 8 at the latest when h1 is edge 5 at the latest, that is
when the response register is loaded less than 100 ns after edge 0 (less the
synchronizer setup):

    (*N* + 2) x 8.474 ns < 100 ns, so *N* must not exceed 9.

*N* includes every cycle that a read can lose in the core. A read queued
behind a write that waits at the FIFO head loses up to 3, so a hit with
nothing ahead of it must be answered with *N* of at most 6. Reads have first
claim on the bank ports, so a read never loses a cycle to a line write. The
testbench measures the worst case over its runs and reports it as ``FIGURE
hit_hclk`` (limit 8).

The host port keeps one read in the device at a time, because the responses
of back-to-back pops would come closer together than the toggle crossing into
``hclk`` can follow. A read burst may end before its first beat, and its
request still completes in the device. A read whose address phase comes while
such an abandoned read is outstanding is pushed only after that read has been
answered, which for a miss includes its whole fill. That read is not held to
8 ``hclk`` cycles. Every other read hit is.

Page transfer
-------------

A page transfer is counted in ``clk`` cycles from the accepted command to the
done pulse, leaving out the time in which the die holds ready/busy low. Each
NAND byte takes one ``nclk`` period (3 ``clk``). The sequences and waits are
those of the NAND section of the interface document.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part (``nclk`` periods)
     - Fill
     - Write-back
     - Read spare
   * - select period, chip enable low
     - 1
     - 1
     - 1
   * - command and address periods
     - 7
     - 6
     - 7
   * - tADL
     -
     - 2
     -
   * - data periods
     - 2,048
     - 2,056
     - 6
   * - confirm command (10h)
     -
     - 1
     -
   * - status (70h, tWHR, one read)
     -
     - 4
     -
   * - discarded read period, then the period in which the last kept byte
       is taken
     - 2
     - 2
     - 2
   * - total periods
     - 2,058
     - 2,072
     - 16
   * - ``clk`` cycles of these periods
     - 6,174
     - 6,216
     - 48

The write-back's data periods are the 2,048 data bytes, ``FFh`` twice for the
bad-block marker and the six spare bytes. Every read sequence ends with a
discarded read period (see Read capture), which overlaps the two periods that
the last kept byte needs to reach ``af_nand``, so it adds no period to a fill
or a read spare. The rest is the die's tWB before ready/busy falls, the ready
synchronizer after it rises, the wait for the first ``nclk`` edge after the
command is accepted and the done pulse. With them the sequencer as built
takes 6,197 to 6,200 cycles for a fill and 6,235 to 6,240 for a write-back in
unit simulation. Behind another operation a transfer can have one idle period
after the select period, because tRHW counts from that operation's discarded
read period. A write-back behind a fill then has 2,073 periods (6,219 cycles)
and takes up to 6,243 cycles. The goal is 6,250 cycles. The testbench measures
``FIGURE page_cycles`` at the die, from the falling chip enable to the end of
the discarded read period with the busy time taken out. The write-back keeps
7 cycles of margin, so no other period may be added to its sequence.

Protocol models
===============

The cache protocol and the lookup pipeline are checked by two Murphi models,
``model/protocol.m`` and ``model/pipeline.m``. ``make model`` translates them
with rumur (Debian package ``rumur``), compiles the verifiers with
``-O2 -mcx16`` and runs each on one thread with a limit of five minutes. The
models run outside CI. A field that a state does not use is undefined, and reading
it is an error. Every fix of the design is a constant in its model, and
``make model-plan`` runs the model once with each fix set to false. Each such
run must fail, and its counterexample is kept in ``build/model/plan``. Every
counterexample is also a bench scenario in ``tests/cases/model_*.txt``.

The protocol model follows the messages between the host port, the
directory, the write-combining buffer, the fill, the write-back slot, the page
map, the free and retired lists and the dies. A message that a state does not
expect is an error.

The pipeline model advances one ``clk`` cycle per rule, and every decision of
a cycle is taken from the state at its start, as in the RTL. It holds these
registers and tables:

* the request FIFO and its head register,
* the directory, with the victim candidates registered a cycle before the
  commit and the dirty bitmaps taking each set and clear a cycle late,
* one write-back slot,
* both write-combining entries, with their bytes and mask stored a cycle
  after the entry state, and the frame busy flags registered from the next
  entry state,
* the line writer and the fill line register,
* the bank operation register, the bank registers, the capture and the word
  select, with the overlay bytes read a cycle after the lookup and carried
  with the read.

The host pushes at most one request a cycle and none while a read is
outstanding. Fill lines, free write-back line registers and the program
status can come in any cycle. The model has the stalls and bypasses of this
specification and no others. A write waits at the head while the line writer
writes its line, in the victim commit cycle, and while no entry matches and
none is free. The head register loads the next entry in the cycle in which
the head is popped, and host reads have first claim on the bank ports.

Data are represented by one tracked byte per line. A write either writes that
byte or only other bytes of the line, and one write of a run is marked. A
read must return the marked value exactly when the marked write is the last
write to the byte that left the FIFO before the read.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Property
     - Check in the pipeline model
   * - ownership
     - One frame per page. A pinned frame belongs to the write-back slot. One
       entry per line. The frame of a READY entry holds the entry's page, and
       every line write goes into a frame that holds its page. The credits out
       equal the host's credits plus the queued writes and never exceed the
       free entries.
   * - data
     - Every read returns the last write to the tracked byte that left the
       FIFO before it, wherever the byte is held.
   * - order
     - Later writes replace the marked byte in FIFO order. A read hit loads
       the response register at most 9 ``clk`` edges after it became visible
       at the FIFO (see Read-hit latency).
   * - deadlock
     - From every state all requests can complete and every unit can become
       idle, and no state is stuck.

Both models pass. The figures are from one run of each on one thread.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 12 12

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - protocol
     - 2 logical pages, 1 frame of 1 line of 1 byte, 1 entry, 1 write-back
       slot, 3 physical pages, lists of 2, FIFO of 2, 1 reset
     - 584,290
     - 2,365,441
     - 23 s
   * - pipeline
     - 2 logical pages, 1 frame of 2 lines, 2 entries, 1 write-back slot,
       FIFO of 3
     - 2,474,848
     - 4,368,503
     - 95 s

In the pipeline model the slowest read hit loads its response register 7
edges after it became visible, one edge behind a write that waits, against
the 9 of the budget. A read behind two waiting writes needs three lines per
page. At that size the search visits about 29.9 million states in 490 s and
finds no error, with a slowest read hit of 8 edges, but the liveness check
does not end within 900 s, so the model is kept at two lines.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Fix
     - Model
     - Failure with the fix false
     - Scenario
   * - ``FIX_WB_DIRTY``
     - both
     - the frame is released at program pass, and a write made during the
       write-back is lost
     - ``model_write_during_writeback``
   * - ``FIX_WCB_OVERLAY``
     - both
     - a read hit returns the bank without the buffered bytes
     - ``model_read_hit_older_than_buffer``
   * - ``FIX_CREDIT``
     - both
     - a write without an entry waits at the head, and a read hit behind it
       waits with it
     - ``model_write_waits_in_fifo``
   * - ``FIX_MAP_SWEEP``
     - protocol
     - a write-back retires a page that the map never owned
     - ``model_map_not_swept``
   * - ``FIX_RESERVED_PAGE``
     - protocol
     - page ``16'hFFFF`` is programmed and then reads as unmapped
     - ``model_reserved_page``
   * - ``FIX_RING_AFTER_SWEEP``
     - protocol
     - the sweep overwrites a ring map write
     - ``model_map_write_during_sweep``
   * - ``FIX_MAP_BEFORE_RELEASE``
     - protocol
     - the pinned frame is released before the map update
     - ``model_release_before_map_update``
   * - ``FIX_OVERLAY_AT_REQUEST``
     - protocol
     - the pending chunk is overlaid on a response after it has left
     - ``model_pending_overlay``
   * - ``FIX_FLUSH_HOLD``
     - pipeline
     - the entry is freed when its flush is taken, and another write takes
       it before the line write reads the bytes
     - ``model_read_meets_flush``
   * - ``FIX_CARRY_BYTES``
     - pipeline
     - the overlay is taken at word select, after the flush has freed the
       entry
     - ``model_read_meets_flush_release``
   * - ``FIX_LINE_WAIT``
     - pipeline
     - a write that merges in the grant cycle of its line is lost with the
       entry
     - ``model_write_into_flushing_entry``
   * - ``FIX_VICTIM_PENDING``
     - pipeline
     - a clean frame with a READY entry is taken as a victim
     - ``model_victim_with_pending_flush``
   * - ``FIX_COMMIT_WAIT``
     - pipeline
     - a write in the commit cycle takes a READY entry for the victim
     - ``model_write_in_commit_cycle``
   * - ``FIX_COMMIT_CHECK``
     - pipeline
     - a write in the cycle before the commit takes a READY entry for the
       registered victim
     - ``model_write_before_victim_commit``
   * - ``FIX_BUSY_NEXT``
     - pipeline
     - as ``FIX_COMMIT_CHECK``, because the busy flag rises a cycle late
     - ``model_write_before_victim_commit``
   * - ``FIX_OVERLAY_DELAY``
     - pipeline
     - the overlay is read in the lookup cycle, before the bytes of the write
       just ahead are stored
     - ``model_read_after_write_store``
   * - ``FIX_DRAIN_DELAY``
     - pipeline
     - the line write reads the entry in its grant cycle, before the bytes of
       a write from the cycle before are stored
     - ``model_fill_line_takes_new_entry``
   * - ``FIX_HEAD_REFILL``
     - pipeline
     - the head register loads only when empty, and a read hit behind two
       writes misses its budget by one edge
     - ``model_read_behind_two_writes``

The pipeline model leaves out the following:

* sixteen frames and the age matrix, since with one frame that frame is the
  only victim,
* four write-back slots, a failed program and its retry, and the map read,
  map write and retired list of a write-back, which the model takes in one
  step with the program status,
* the map read of a fill and the NAND byte stream, so a fill line can be
  complete in any cycle after the line writer has taken the one before,
  which is faster than the die,
* the eight chunks and 64 bytes of a line, of which it keeps one chunk and
  one byte,
* ``MERGE_BYTES`` = 32, since a line write takes one cycle in the model,
* the crossings into and out of ``hclk`` and the pending chunk of the host
  port, so pushes can be visible in consecutive cycles, closer than ``hclk``
  allows, and a read ends at word select,
* resets, the map sweep, ``core_ready`` and ring requests, which are in the
  protocol model,
* the write-back line registers and byte register.

The protocol model is kept at the size above because three pages in two
frames, or two lines or two bytes per frame, run past five minutes.

The directory also counts a dirty-bit set that is still waiting as dirty in
its victim choice. The model leaves this out and passes, because the check in
the commit cycle already sees the bitmap with the set applied.

NAND timing
===========

Sequencer and pin registers
---------------------------

``af_nand`` runs on ``clk`` and issues one period per ``nclk`` period. It
changes ``phy_kind``, ``phy_byte``, ``phy_ce_n`` and ``phy_wp_n`` one ``clk``
cycle after each rising ``nclk`` edge (in the cycle after ``nclk_tick``), and
the pin registers in ``af_nand_phy`` launch them at the next rising ``nclk``
edge. Every value is therefore stable for two ``clk`` cycles before and one
after the ``nclk`` edge that takes it at ``clk``/3, and more at ``clk``/12,
and the paths are timed as ordinary ``clk`` to ``nclk`` paths. The strobe gate
enables come from the same registers, so each gate latches the kind of the
period that the pin registers launch next. A period issued in ``nclk`` period
*P* is at the pins in period *P* + 1. Read data take the other way, since
``af_nand_phy`` passes ``nand_dq`` straight through to the capture register in
``af_nand`` (see Read capture).

The figures are those of the Open NAND Flash Interface Specification, section
"Timing Parameters", table of asynchronous (SDR) timing modes. Mode 0 is used
from reset until SET FEATURES has selected mode 4 in both dies.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Parameter
     - Mode 0 (ns)
     - Mode 4 (ns)
     - How it is met at ``clk``/12 and ``clk``/3
   * - tWP, tRP (min)
     - 50
     - 12
     - strobe low *T* (1 + *D*) per phase of ``nclk``, 50.8 and 12.71 at 50%
   * - tWH, tREH (min)
     - 30
     - 10
     - strobe high, 50.8 and 12.71
   * - tWC, tRC (min)
     - 100
     - 25
     - one period, 101.7 and 25.42
   * - tDS (min)
     - 40
     - 10
     - data launched with the falling strobe, half a period before it rises
   * - tDH (min)
     - 20
     - 5
     - data held half a period after the rising strobe
   * - tCLS, tALS (min)
     - 50
     - 10
     - as tDS
   * - tCLH, tALH (min)
     - 20
     - 5
     - as tDH
   * - tCS (min)
     - 70
     - 20
     - chip enable low for one select period before the first command
   * - tCH (min)
     - 20
     - 5
     - chip enable held low until the period after the operation ends
   * - tREA (max)
     - 40
     - 20
     - read capture, see below
   * - tADL (min)
     - 200
     - 70
     - 1 and 2 idle periods between the last address and the first data
   * - tWHR (min)
     - 120
     - 60
     - 1 and 2 idle periods between 70h and the status read
   * - tRR (min)
     - 40
     - 20
     - met by the ready synchronizer, which takes at least one period
   * - tWB (max)
     - 200
     - 100
     - ready/busy ignored for 4 and 6 idle periods after the command period
   * - tRHW (min)
     - 200
     - 100
     - 2 and 4 idle periods between a read period and the next strobe of
       ``nand_we_n``
   * - tRHOH (min)
     - 0
     - 15
     - not relied on, because every kept byte is followed by another read
       strobe
   * - tRLOH (min)
     - 0
     - 5
     - read capture hold, see below

Each idle count is the smallest that meets the parameter at the pins with the
strobe edges at the start and middle of a period. The sequencer may use more
idle periods only where the page transfer budget allows, and never after a
kept read period. No data is read from a die in mode 0, because the capture
edge is placed for ``clk``/3 and at ``clk``/12 comes after the byte has gone.
Init uses only ready/busy.

Read capture
------------

The die drives ``nand_dq`` within tREA (20 ns) of the falling ``nand_re_n``
and holds the byte until tRLOH (5 ns) after the next falling ``nand_re_n``.
The byte is captured by a register in ``af_nand`` on the falling edge of
``clk`` 3.5 ``clk`` periods after the ``nclk`` edge that makes ``nand_re_n``
fall. That edge is at 3 *T* + *D* *T*, 29.66 ns at 50% duty and 29.40 to
29.91 ns over the duty range. ``af_nand`` takes the byte from that register
half a ``clk`` cycle later, in the cycle that follows the next ``nclk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - At the die pins, from the falling ``nand_re_n``
     - Time
   * - data valid (tREA)
     - 20.0 ns
   * - capture edge, at 50% duty
     - 29.66 ns
   * - data held (next falling strobe at 25.42 ns, then tRLOH)
     - 30.42 ns

The window needs a following read strobe. Without one the die holds the byte
only until tRHOH (15 ns) after ``nand_re_n`` rises, which is 27.71 ns after it
fell and before the capture edge. Every read sequence (page, spare and
status) therefore ends with one more read period whose byte is dropped, and
no idle period may follow a read period whose byte is kept. A page read never
pauses for the core. The four-byte fill queue in ``af_nand`` covers
``fill_ready`` low for up to 9 ``clk`` cycles in a row, and the core drops
``fill_ready`` only while a fill line waits for the bank port.

The capture register sees the die through the loop delay *d*: the output
path of ``nand_re_n`` (clock gate, inverter and output pad), the board trace
out and back (at most 2.0 ns together), and the ``nand_dq`` input path, less
the lead of the capture register's clock over the strobe's source clock. The
checks are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Condition
   * - setup
     - 20.0 ns + 2.0 ns of board + the rest of *d* + setup must be below the
       capture edge less the 0.255 ns uncertainty of ``clk``, which leaves
       7.41 ns at 50% and 7.15 ns at 47% duty for the output path, the input
       path and setup
   * - hold
     - 0.76 ns + *d* at 50% duty (0.51 ns + *d* at 53%) must exceed the
       register's hold time and 0.05 ns, which any path meets

The kit's output pad alone takes about 4.1 ns for a falling output at the
slow corner into 10 pF, so setup keeps about 3.3 ns for the strobe gate, the
input pad and the wiring. This is the tightest interface on the chip. Run r5
missed setup by 1.12 ns at the slow corner, with the nclk phase registers on
ordinary leaves of the ``clk`` tree and the read strobe gate beside the
divider, 650 um from its pad. With the phase registers clocked four tree
levels early and the gate and inverter beside the pad, sign-off of run r6
reads +0.39 ns of setup at the slow corner and 0.41 ns of hold at the fast
corner.

Later trees took the margin away again. In run r17 the read capture missed
setup by 0.13 ns at the slow corner on the extracted layout. The placer had
left the nclk clock mux 440 um from the OR gate and the phase registers, so
nclk crossed that distance twice, to the mux and back to the root of the nclk
tree, and the OR gate and the mux took 0.98 ns. The capture registers cannot
be clocked later instead, because they are already the last ``clk`` sinks,
0.79 ns after the median and within 0.1 ns of the 3.5 ns insertion limit. The
tree stage therefore moves the mux and the root buffers that it drives beside
the OR gate. Every nclk sink, both strobes included, then gets its clock
earlier by the same amount, so the NAND outputs keep their timing against the
write strobe. In run r19 this left the read capture +0.63 ns of setup at the
slow corner, with the capture registers 0.90 to 1.02 ns after the median and
up to 3.64 ns after the ``clk`` port, over the 1.0 ns bound and the insertion
limit. The tree stage now also takes their clock up the tree to the net that
brings them nearest 0.5 ns after the median, which moved them 0.34 ns earlier
on the same tree.

The capture needs one timing exception. In ``func`` and ``mbist``
``nand_dq`` has an input delay against the falling edge of ``nclk_re`` of
22.0 ns maximum (tREA and the board) and 5.0 ns minimum (tRLOH). A multicycle
path from ``nand_dq`` to ``clk`` moves the setup check to the fourth falling
``clk`` edge after the strobe falls (``-setup -end 4``, 3.5 periods) and the
hold check back to the first (``-hold -end 2``, 0.5 period). Counted from the
next strobe, which falls three ``clk`` periods later, that hold edge is the
capture edge itself, so the 5.0 ns minimum checks exactly the tRLOH case
above. The exception is correct only because the register loads at that edge
and no other. The bench's NAND model drives a wrong byte outside the data
window, so a capture at another edge fails any run that reads the dies.

The port budget for the NAND inputs is 5 to 12 ns, and the SDC's minimum of
5.0 ns and maximum of 22.0 ns meet it. A minimum of 0 ns would say that a
byte can change as soon as the next strobe falls. The hold check at the
capture edge would then need more than 4.29 ns of loop delay at the fast
corner while setup allows 7.41 ns at the slow corner, and the byte would be
valid at the pins for only 3.42 ns (22.0 to 25.42 ns). The dies hold it for
tRLOH, so 5.0 ns is the figure that describes them.

Output paths
------------

Command, address, data and chip enable are launched on the rising ``nclk`` edge
that makes the strobe fall, and the die latches them on the strobe's rising
edge half a period later. The output budget of 10 ns against ``nclk_we`` (equal
to tDS) leaves 2.71 ns for the data pad to lag the strobe pad. Hold at the die
is the half period less that skew, well above tDH.

Ring
====

The ring is one 64-bit shift register per device on ``rclk``, shifted MSB first.
A frame carries a 4-bit command, a 12-bit logical page and 48 data bits. At
each load edge the register takes the response to the previous command, so a
command's result is shifted out two exchanges after the command itself. Core
requests cross to ``clk`` through a toggle pair, with the request fields held
stable until the acknowledge returns, and only one is outstanding at a time.
The core serves them only after the map sweep, and the map-restored request
sets the bit that, with the sweep done, raises ``core_ready``. The bit is
cleared by every reset of the ``clk`` domain.

Test
====

Scan
----

Every flop but the TAP's is scanned, in eight chains balanced to within one
flop. The flow stitches them after global placement in placement order, so
the order and the lengths belong to each build and are written to its chain
report. Falling-edge registers lead their chain. A lockup latch
(``sg13g2_dllrq_1``) is placed wherever a chain passes from a rising-edge
register into another clock domain. In test mode ``host_ad[7:0]`` carry scan
in, ``host_ad[15:8]`` scan out and ``host_we_n`` the scan enable, and resets
come straight from ``rst_n``. The NAND chip enables are forced high and
``nand_wp_n`` low after their output registers, so shifted data can never
reach a die as a command. The strobe clock gates have their test enable tied
low, because no register is clocked by a strobe. The test note gives the
chain structure and the tester's procedures.

TAP
---

The TAP has its own ``tck`` domain, is not scanned, and is reset only by
``jtag_trst_n`` or Test-Logic-Reset. The instruction decode, ``test_mode`` and
the MBIST start bit change on the falling edge of ``tck`` in Update-IR and
Update-DR, and ``jtag_tdo`` comes from a falling-edge register placed beside
its 30 mA pad. Every instruction load and Test-Logic-Reset clear the start
bit, so a start left from an earlier session cannot launch a run after a later
reset of the engine. ``mbist_hold`` is a rising-edge register that is 1 while
MBIST is loaded, and it enters every functional domain through the data input
of that domain's reset synchronizer. The engine's running flag holds the same
synchronizers in reset directly (see Resets), so the functional domains stay
held until a started run has ended even if another instruction is loaded, the
TAP is reset or ``tck`` stops. The macros therefore never see functional
traffic while the engine drives them. The flag is a register output, so the
reset that it drives cannot glitch. Loading SCAN during a run is outside the
test procedure, because test mode ignores the flag. MBIST done, running and
fail cross into ``tck`` through ``af_sync``, and the start bit crosses into
``clk`` the same way.

MBIST
-----

One March C- sweep of 512 addresses drives all eleven macros at once through
their BIST ports, through a collar per macro with registered inputs and a
sticky comparator. Every collar keeps its own input, check and expected-data
registers, although all of them register the same sequencer step, so that
each set can be placed beside its macro. Synthesis would otherwise merge the
eleven sets into one, which fans out across the chip. The comparator checks
one byte per flop and sets the flag one cycle later. The free-list macro takes part only at addresses below 256.
It is written through port A's BIST port and read through port B's, because
its Liberty times ``A_DOUT`` only from ``A_CLK`` (``rclk``). ``B_CLK`` and
``B_BIST_CLK`` share one ``clk`` net, as do ``A_CLK`` and ``A_BIST_CLK`` on every
512x64 macro, while ``A_CLK`` of the two-port macro is ``rclk`` and its
``A_BIST_CLK`` is ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Operations
     - Cycles
   * - start synchronizer and edge detection
     -
     - 2
   * - lead cycle, ``bist_en`` raised
     -
     - 1
   * - up (w0)
     - 1
     - 512
   * - up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0)
     - 8
     - 4,096
   * - up (r0)
     - 1
     - 512
   * - trail cycle, ``bist_en`` dropped after it
     -
     - 1
   * - collar pipeline (read, capture, byte compare, flag), four periods
       in which the fail flags reach the TAP ahead of done, and done
     -
     - 9
   * - total
     -
     - 5,133

The count runs from the first ``clk`` edge that samples the start bit to the
edge that sets done, 43.50 us at 118 MHz, under the 6,000 cycles allowed. A
run starts at each change of the start bit from 0 to 1 as seen in ``clk``,
clears the fail flags and always runs to its end. Done and fail then hold
until the next run starts or ``rst_n`` resets the engine.

Floorplan
=========

Core size
---------

The core is square, and its side is set so that cells and macros fill 53% of
it. The macro sizes are those of the kit's datasheets.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - ten 512x64 macros, 191.34 x 784.48 um
     - 1,501,024 um\ :sup:`2`
   * - one 256x32 two-port macro, 136.97 x 702.83 um
     - 96,267 um\ :sup:`2`
   * - standard cells, about 29,000 (estimate)
     - 630,000 um\ :sup:`2`
   * - total
     - 2,227,291 um\ :sup:`2`
   * - core at 53%
     - 4,202,435 um\ :sup:`2`
   * - core side
     - 2,050 um

The cell area above is an estimate. At RTL freeze (commit 20d2d4a) the
synthesized netlist, with every register but the TAP's replaced by its scan
flop and without synthesis buffers and tie cells, has 688,875 um\ :sup:`2` of
cells besides the 1,597,291 um\ :sup:`2` of macros. 53% of that gives a side
of 2,077 um, which the grid of 30.24 um (the least common multiple of the site
width and the row height) rounds to 2,086.56 um, 52.5%. The frozen core is
therefore 2,086.56 um square (4,353,733 um\ :sup:`2`), and with 362.88 um on
each side for the I/O cells, bond pads, core power ring and seal ring the die
is 2,812.32 um square (7,909,144 um\ :sup:`2`). The longest pad row (east, 23 pads of 80 um) takes
1,840 um of the about 2,130 um between the corner cells.

Macro placement
---------------

Every pin of a 512x64 macro is on one long edge, so banks are placed in
face-to-face pairs across a logic channel that opens toward the merge unit. No
pin edge faces another macro's back or the core edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - north block
     - banks 0 to 3, turned (R90 and R270) in two face-to-face pairs, channels
       running north and south and opening south, about 1,045 um wide and
       784 um deep
   * - east block
     - banks 4 to 7, unturned (R0 and MX) in two face-to-face pairs, channels
       running east and west and opening west, about 784 um wide and
       1,045 um tall
   * - inside corner of the blocks
     - merge unit, write-combining buffer, line registers, directory and
       controller
   * - east edge
     - NAND sequencer and pin sequencer beside the NAND pads
   * - west and north edges
     - host interface beside its pads
   * - south
     - page map, free list beside the ring pads, TAP, ring and MBIST
       sequencer

A block is four macro widths, two channels and a gap between the pairs:
4 x 191.34 + 2 x 120 + 40 = 1,045 um. Along each core edge the two blocks take
1,045 + 40 + 784 = 1,869 um of 2,050 um. A channel carries about 270 nets out of
its mouth (64 read bits, 64 write bits and 8 byte masks for each of two banks,
with address and control, the BIST collars being local). On the two vertical
routing layers of a north channel (Metal2 and Metal4, 0.48 um pitch) 120 um
gives 500 tracks, so the mouth is about 54% full before local wiring. Where the
channels run out the line bus goes over the blocks on Metal5 and TopMetal1.

Each bank's read capture register is placed at its pins in the channel, so the
SRAM read (6.48 ns clock to output at the slow corner, about 6.8 ns with 5%
derate) has the rest of the 8.47 ns cycle for wire only, and the 512-bit line
bus to the merge unit gets a whole cycle. The SRAM inputs need about 0.6 ns of
hold delay at the fast corner on about 1,550 pins, about half of the 8% of cell
area allowed for hold buffers.

Pads
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pads
   * - west
     - ``clk`` at the southwest corner, ``host_ad[15:0]``, one core supply
       pair, one I/O supply pair
   * - north
     - ``hclk``, ``host_a[21:16]``, ``host_be_n[1:0]``, ``host_ce_n``,
       ``host_adv_n``, ``host_we_n``, ``host_oe_n``, ``host_wait``, one core
       supply pair, one I/O supply pair
   * - east
     - ``nand_dq[7:0]``, ``nand_cle``, ``nand_ale``, ``nand_we_n``,
       ``nand_re_n``, ``nand_wp_n``, ``nand_ce_n[1:0]``, ``nand_rb_n[1:0]``,
       two core supply pairs, one I/O supply pair
   * - south
     - ``tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``,
       ``rclk``, ``ring_in``, ``ring_out``, ``ring_ld``, ``rst_n``, one core
       supply pair

That is 58 signal pads, five VDD and five VSS core pads and three I/O supply
pairs, 74 in all. The core supply pads sit nearest the macro strips because the
MBIST load is mostly in the macros.

Power grid
==========

The grid has Metal1 rails and TopMetal1 and TopMetal2 straps with a core ring
on the two top metals, fed only from the ten core supply pads. The rails reach
the TopMetal1 straps through via stacks. Metal5 straps are placed only over
the unturned macros.
Each core supply pad has a strap of its own from its ring to the pad's own
supply pin, and no other pad is joined to the ring. VDD is the outer ring, so
a VDD strap runs on TopMetal2 straight to the TopMetal2 pin of its pad. A VSS
strap must cross the VDD ring, so on the north and south edges, where the ring
is on TopMetal2, it runs on TopMetal1 to the pad's TopMetal1 bus, and on the
east and west edges on TopMetal2 with cuts to the TopMetal1 ring and bus. A
strap covers the width of the pad's pin, less 5 um of clearance from the
other net's straps and 2.5 um from its own net's straps that run along it,
as strips of at most 28 um 5 um apart, because a top-metal line wider than
30 um needs a slit. Its cuts keep 1.6 um from the grid's own cuts. The static
IR analysis is fed at ten points, one on each strap over its pad's pin.
Each macro's supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4
stripes. On the unturned macros they run north to south and Metal5 straps
cross them. On the turned banks they run east to west, parallel to Metal5, so
TopMetal1 straps reach them with stacked vias. TopMetal2 straps wider than 5 um
keep 5 um from a neighbour that runs beside them for more than 50 um (TM2.bR),
in the ring as well. Routing obstructions of 5 um line both long sides of
every such strap and ring before global route, so that no routed wire comes
closer.

The static IR drop limit is 2% per rail, judged on the MBIST load at 1.25 times
its power. The estimate below uses the datasheet powers at the typical corner
and is replaced by the sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Load
     - Power
   * - ten 512x64 macros, 91.4 uW/MHz at 118 MHz
     - 107.9 mW
   * - one 256x32 two-port macro, 37.7 uW/MHz at 118 MHz
     - 4.5 mW
   * - clock tree, collars and engine (estimate)
     - 15 mW
   * - total times 1.25
     - 159 mW, 133 mA at 1.2 V

Each VDD pad carries about 27 mA. Of the 21.6 mV allowed (2% of 1.08 V), the
budget is 4 mV for pads and ring, 10 mV for the top-metal mesh and 7.6 mV
below it. Below the mesh the standard cells draw through the via stacks and
the Metal1 rails, and a macro through the cuts down to its Metal4 stripes, by
way of the Metal5 straps on an unturned macro. For a square mesh fed on all
edges with a uniform load the peak drop is about 0.074 *I* *R*\ :sub:`eff`, so
the mesh needs *R*\ :sub:`eff` below 1.0 ohm per square. TopMetal1 (0.021 ohm
per square) straps of 6 um at a pitch of 60 um per net give 0.21 ohm per
square, about 2 mV, which leaves room for the load being concentrated in the
macro blocks. A macro draws about 11 mA per net. The kit's LEF gives 20 ohm
per Via4 cut, so each macro needs at least 80 cuts per net from its Metal4
stripes upward to stay within 3 mV.

Timing closure
==============

Repair at placement, after the clock tree and at global route uses the
platform's wire values with capacitance raised by 20% and 20 ohm per cut of
Via1 to Via4, which is how sign-off extracted the routed chip of run r5. Slew
and capacitance are repaired with 25% of margin, because sign-off read the
line-bus and bank-input nets of run r6b up to a third above the flow's
estimates. Before that repair, the read-capture and write-data registers of
the store, which drive the line bus and the bank inputs, take the stronger
scan flop (``sg13g2_sdfrbpq_2``, 0.6 pF), and every data and byte-mask input
of banks 1 to 3, the farthest from the store's registers, is driven by a
``sg13g2_buf_2`` in the first row beside its pin, so that the macro's input
slew limit (0.476 ns at the typical corner) is met at the end of a short wire. The global route stage ends by giving the driver of each pin
over its slew or capacitance limit, or within the 25% margin of it, the next
size of its cell, until no driver changes, because its last ``repair_design``
left such drivers unchanged (run r21). The flow's repair
leaves out the NAND outputs, whose strobe latency its session with both
corners loaded misreads, and sign-off times them one corner at a time. After
detailed routing the ECO stage balances the ``clk`` leaves twice and then
takes the routed database through three rounds of repair on freshly
extracted parasitics, one corner per session (slew and setup at the slow
corner, hold at the fast one), and routes again only the nets that changed.
Its timing of the result equals sign-off's (run r23: +0.100 ns setup, +0.054
ns hold).
