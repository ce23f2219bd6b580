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
       block, read spare, status.
   * - ``af_nand_phy``
     - ``nclk``
     - One byte per ``nclk`` period at the pins, strobe gates, ready/busy
       synchronizers.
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
     - directory, controller, store, map, free-list read port, MBIST
   * - ``nclk``
     - divider on ``clk``
     - 25.422 ns
     - NAND pin sequencer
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
``clk`` combined in one gate (``u_nclk_gate``). At ``clk``/3 it rises at
``clk`` edge 1 and falls at edge 4, so with a ``clk`` period *T* and high
fraction *D* it is high for *T* (1 + *D*) and low for *T* (2 - *D*), which is
12.71 ns each at 50%. Its rising edges coincide with every third rising edge of
``clk``, so paths between the two domains are timed as synchronous. Only rising
edges of ``nclk`` clock registers. After reset the divider runs at ``clk``/12
(50.8 ns high and low) because the dies power up in timing mode 0. It switches
to ``clk``/3 only at a period boundary, once both dies have accepted timing
mode 4, and never shortens a phase. Only ``clk``/3 is timed because ``clk``/12
has the same edge alignment and a longer period.

In ``shift`` and ``capture`` every clock pad runs at 25 MHz from the tester and
``u_nclk_mux`` takes ``nclk`` from ``clk``, the only clock mux in the design.
In ``mbist`` ``clk`` runs at 118 MHz and clocks every macro's BIST port.

The ``clk`` tree starts at the southwest corner pad, runs on TopMetal1 and
TopMetal2 over the macro strips (which block Metal1 to Metal4) to a tap point
at the centre of the ``clk`` sinks, and is built from there. The insertion
delay from the pad is at most 3.5 ns and the skew at most 0.7 ns in each
domain, macro clock pins included.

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
database at the slow and fast corners, at both ``nand_we_n`` and ``nand_re_n``,
and fails when

* *T* (1 + 0.47) + d(``clk`` fall to strobe rise) - d(``clk`` rise to strobe
  fall) is below 12.0 ns, or
* *T* (2 - 0.53) + d(``clk`` rise to strobe fall) - d(``clk`` fall to strobe
  rise) is below 10.0 ns,

with each delay taken at its late or early value, whichever shortens the pulse.
The ``clk`` input transition used is the one given to integration (1 ns). The
period must also keep tWC and tRC of 25 ns, so three ``clk`` periods must
never add up to less than 25.0 ns, which leaves 0.42 ns for period jitter.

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
     - MBIST instruction loaded, functional domains held in reset, ``clk`` at
       118 MHz on every macro's BIST port.

Resets
======

There are two reset pins. ``rst_n`` resets every functional domain together
(``clk``, ``hclk``, ``rclk`` and ``nclk``) and the MBIST engine. ``jtag_trst_n``
resets the TAP alone, and ``rst_n`` never resets the TAP. The MBIST instruction
holds the four functional domains in reset while it is loaded, but not the
MBIST engine, the ``nclk`` divider or the TAP.

Assertion is asynchronous and release is synchronous. ``af_clkrst`` has one
two-flop synchronizer per domain, cleared by ``rst_n``. The MBIST hold enters
through the synchronizer data input, so a domain enters and leaves the hold on
its own clock. In test mode every reset output is ``rst_n`` directly.

``rst_n`` must stay low for at least 80 ns (two periods of ``rclk``, the
slowest functional clock), with ``clk``, ``hclk`` and ``rclk`` running. The
assertion clears every control flop within the delay of the reset tree. The
pulse is held for two periods of the slowest clock so that every synchronizer,
toggle and Gray pointer is held in reset across at least one whole period of
its own clock, and a pulse that only part of the reset tree has seen cannot
occur. A shorter pulse is not allowed. ``jtag_trst_n`` must stay low
for at least 40 ns (one ``tck`` period), and the TAP can also be reset by five
``tck`` edges with ``jtag_tms`` = 1.

A domain is never reset alone from the pins. The cases in which one domain is
in reset while another is running are these, and each is safe by rule.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Behaviour
   * - Release skew after ``rst_n`` or the hold
     - Each domain leaves reset at the second or third rising edge of its own
       clock, and ``nclk`` only after the divider has restarted. Every crossing
       resets both ends to the same state (pointers equal, toggles equal), so
       the first domain out of reset sees nothing to take. The host port holds
       ``host_wait`` = 1 in data phases, and the ring accepts commands but
       serves no core request until the ``clk`` domain has finished the map
       sweep.
   * - MBIST instruction loaded
     - ``clk``, ``hclk``, ``rclk`` and ``nclk`` domains enter reset two or
       three cycles of their own clock after Update-IR. All cached data is
       discarded, NAND pins go idle, the host port and the ring behave as in
       reset. On leaving the instruction the domains restart as after
       ``rst_n``, with the map sweep, so the map is never read with BIST
       patterns in it.
   * - ``jtag_trst_n`` alone
     - The TAP returns to Test-Logic-Reset with IDCODE selected, so a loaded
       MBIST or SCAN instruction ends and its hold or test mode is released.
       Functional traffic continues.
   * - ``rst_n`` alone
     - Functional domains and the MBIST engine reset, the TAP keeps its
       instruction. With MBIST loaded the domains stay held after ``rst_n``
       rises.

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
page, so the free list refuses it at the push and rejects it at the pop like a
bad complement. Every macro ties ``A_DLY`` and ``B_DLY`` to 1. Frame banks and
page map are written with their bit masks, so a flush to a resident line is one
masked line write.

The page map is volatile. After every release of the ``clk`` reset ``af_map``
writes all ones to its 1,024 words (512 cycles, both macros at once), and no
map read is served before the sweep ends.

Persistent page identity
------------------------

Every program writes six spare bytes after the 2,048 data bytes, at columns
2048 to 2053, so that the driver can rebuild the map after a reset.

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

The sequence number is a counter in ``af_ctrl`` that is cleared by reset, is
loaded by the ring's set-sequence request and increments with every program
command issued for a write-back, passed or failed. An erased page reads
``FFh`` in byte 1, so its tag nibble is never ``Ah``. For each logical page the
copy with a valid tag and the highest sequence number is the current one.

Pipeline and fixed figures
==========================

Lookup and frames
-----------------

A request at the head of the request FIFO is looked up in one ``clk`` cycle
against the 16 directory entries, the four write-back slots and both
write-combining entries. A frame is free, filling, valid (clean or dirty by its
line bitmap) or pinned. A pinned frame belongs to a write-back slot and stays
pinned until the program has passed and the page map holds the new physical
page, so a re-read of that logical page hits the frame and never reads the
stale NAND copy. A write to a pinned frame is allowed and sets its line in the
dirty bitmap, which was cleared when the write-back began. When the program
passes, a frame with any dirty line stays resident and dirty, and a fill that
waited for it takes another victim. The victim is the least recently used frame
that is neither filling nor pinned.

A write-back takes a physical page from the free list, reads the frame line by
line into a line register and serializes the 2,048 bytes and six spare bytes to
the die. On pass the map entry is read, the new page written, and the old page
(unless unmapped) is pushed to the retired list of eight entries, which the
driver pops through the ring. A write-back waits while the retired list is
full. On fail the new page goes to the retired list and the program is
repeated on another free page.

A fill reads the map entry. An unmapped entry fills the frame with ``FFh``
without a NAND read. Otherwise the page is read and each line, merged with the
write-combining bytes for it, is written to all eight banks in one cycle (two
at ``MERGE_BYTES`` = 32).

Write combining and ordering
----------------------------

The host port accepts a write beat only against a write-combining credit
returned by the core, and otherwise holds ``host_wait``. The core returns a
credit only while a write-combining entry is free for the next chunk, so a
write chunk at the FIFO head is always taken at once and a read never waits
behind one. Host reads have first claim on the bank ports, and a fill or flush
that loses a cycle to a read is held in its line register.

A write-combining entry that is being flushed to a resident frame stays valid,
and is matched by every lookup, until its masked line write has reached the
banks. A read that matches it carries the entry's bytes and mask for its chunk
down the pipeline to the word select, which lays them over the bank data. A
flush held in the line register counts as a dirty line of its frame, so a
write-back cannot start reading that frame before the flush has been written.

Read-hit latency
----------------

A read hit must return its first beat within 8 ``hclk`` cycles of the address
phase at the worst phase of the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Budget
   * - address phase captured into the request FIFO
     - edge 0
   * - Gray write pointer through two ``clk`` flops
     - 3 ``clk``, 25.4 ns
   * - directory lookup on the FIFO head
     - 1 ``clk``, 8.5 ns
   * - bank address register, SRAM access, capture at the bank
     - 2 ``clk``, 16.9 ns
   * - word select into the response register
     - 1 ``clk``, 8.5 ns
   * - one bank-port conflict with a line write
     - 2 ``clk``, 16.9 ns
   * - response toggle through two ``hclk`` flops
     - 3 ``hclk``, 60 ns
   * - output register to the pads
     - 1 ``hclk``, 20 ns
   * - total
     - 156.3 ns of 160 ns

No cycle may be added on this path. The testbench reports the worst case as
``FIGURE hit_hclk`` (limit 8).

Page transfer
-------------

A page transfer is counted in ``clk`` cycles from the accepted command to the
done pulse, leaving out the time in which the die holds ready/busy low. Each
NAND byte takes one ``nclk`` period (3 ``clk``). The waits are those of the
NAND timing section.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part (``nclk`` periods)
     - Fill
     - Write-back
     - Read spare
   * - tRHW gap after an earlier read, chip-enable setup included
     - 4
     - 4
     - 4
   * - command and address periods
     - 7
     - 7
     - 7
   * - tADL
     -
     - 2
     -
   * - data periods
     - 2,048
     - 2,054
     - 6
   * - tWB and ready synchronizer, outside the busy time
     - about 7
     - about 7
     - about 7
   * - status (70h, tWHR, one read)
     -
     - 4
     -
   * - total periods
     - about 2,066
     - about 2,078
     - about 24
   * - ``clk`` cycles, with up to 6 for the ``clk`` handshake
     - about 6,204
     - about 6,240
     - about 78

The goal is 6,250 cycles, measured by the testbench as ``FIGURE page_cycles``
with the mode 4 waits in its NAND model and the array time left out. The six
spare bytes cost 18 cycles, and the write-back keeps about 10 cycles of margin,
so no period may be added to the write-back sequence.

NAND timing
===========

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
     - chip enable low one idle period before the first command
   * - tCH (min)
     - 20
     - 5
     - chip enable held low to the end of the operation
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
     - met by the ready synchronizer, which takes two periods
   * - tWB (max)
     - 200
     - 100
     - ready/busy ignored for 4 and 6 periods after the command period
   * - tRHW (min)
     - 200
     - 100
     - 2 and 4 idle periods between a read period and the next strobe of
       ``nand_we_n``
   * - tRHOH (min)
     - 0
     - 15
     - read capture hold, see below

Each idle count is the smallest that meets the parameter at the pins with the
strobe edges at the start and middle of a period. The sequencer may use more
idle periods only where the page transfer budget allows. No data is read from
a die in mode 0, because tRHOH is 0 there and the capture edge comes after the
strobe has risen. Init uses only ready/busy.

Read capture
------------

The die drives ``nand_dq`` within tREA of the falling ``nand_re_n`` and holds it
for tRHOH after the rising ``nand_re_n``. Data are captured on the ``nclk``
rising edge that ends the data-in period, 25.42 ns after the edge that made
``nand_re_n`` fall. The locked input budget of 12 ns from the falling strobe is
met, but it does not describe the die. The real budget is that ``nand_dq``
arrives at its pad no later than tREA (20 ns) plus the board delay (at most
1.0 ns for the ``nand_re_n`` trace out and the ``nand_dq`` trace back) after
the falling ``nand_re_n`` at its pad.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Setup side, from the ``nclk`` edge that starts the period
     - Time
   * - capture edge
     - 25.42 ns
   * - less tREA and board delay
     - 21.0 ns
   * - less setup uncertainty
     - 0.76 ns
   * - left for the ``nand_re_n`` output path less the capture clock latency,
       the ``nand_dq`` input path and the flop setup
     - 3.66 ns

The hold side has the data valid to 12.71 + 15 = 27.71 ns after the same edge
(plus the output path), 2.29 ns after the capture edge. The extra check is an
input delay on ``nand_dq`` of 21.0 ns (max) and 12.71 + 15 = 27.71 ns less one
period (min) against ``nclk_re`` at the ``nand_re_n`` port, referenced to the
edge at which ``nand_re_n`` falls and with the port's propagated latency, in ``func`` at both corners. It must show positive setup
and hold slack. The output pad alone takes about 4 ns at the slow corner with
10 pF, so this is the tightest interface on the chip, and it is decided at
sign-off. A capture edge one ``clk`` cycle later is not possible, because the
hold side closes first.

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
each load edge the register takes the result of the previous command, so a
command's result is read with the next frame. Core requests cross to ``clk``
through a toggle pair, with the request fields held stable until the
acknowledge returns. Only one core request is outstanding at a time. The ring
serves core requests only after the map sweep, and the ``map restored`` request
sets the bit that, with the sweep done, raises ``core_ready``. The bit is
cleared by every reset of the ``clk`` domain.

Test
====

Scan
----

Every flop but the TAP's is scanned, in eight chains balanced to within one
flop and stitched in placement order after global placement. A lockup latch
(``sg13g2_dllrq_1`` in ``af_lockup``) is placed wherever a chain changes clock.
In test mode ``host_ad[7:0]`` carry scan in, ``host_ad[15:8]`` scan out and
``host_we_n`` the scan enable. Resets come straight from ``rst_n`` and the
strobe gates are opened by their test enable.

TAP
---

The TAP has its own ``tck`` domain, is not scanned, and is reset only by
``jtag_trst_n`` or Test-Logic-Reset. Its instruction and update registers
change on the falling edge of ``tck``, and ``jtag_tdo`` comes from a
falling-edge register placed beside its 30 mA pad. MBIST done, running and fail
cross into ``tck`` through ``af_sync``, and the start bit and the MBIST hold
cross into ``clk`` the same way.

MBIST
-----

One March C- sweep of 512 addresses drives all eleven macros at once through
their BIST ports, through a collar per macro with registered inputs and a
sticky comparator. The free-list macro takes part only at addresses below 256.
It is written through port A's BIST port and read through port B's, because its
Liberty times ``A_DOUT`` only from ``A_CLK`` (``rclk``). ``B_CLK`` and
``B_BIST_CLK`` share one ``clk`` net, as do ``A_CLK`` and ``A_BIST_CLK`` on every
512x64 macro, while ``A_CLK`` of the two-port macro is ``rclk`` and its
``A_BIST_CLK`` is ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - March C- element
     - Operations
     - Cycles
   * - up (w0)
     - 1
     - 512
   * - up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0)
     - 8
     - 4,096
   * - up (r0)
     - 1
     - 512
   * - start synchronizer, idle cycles around the run, collar drain
     - 
     - about 10
   * - total
     - 
     - about 5,130

That is about 43.5 us at 118 MHz, under the 6,000 cycles allowed. ``bist_en`` is
raised one cycle before the first operation and dropped one cycle after the
last, as the macro datasheet requires. A run starts at each rising edge of the
start bit as seen in ``clk`` and always runs to its end. The tester must not
leave the MBIST instruction before done is read as 1, because the functional
domains would come out of the hold while the engine still owns the macros and
the map sweep would be lost. If that happens, a ``rst_n`` pulse restores a
correct state.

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

The cell area is an estimate. The frozen side is set from the cell area of the
first synthesis with the same formula and is fixed at RTL freeze. With I/O
cells 180 um deep, bond pads, the gap for the core power ring and the seal ring,
the die is near 2,760 um. The longest pad row (east, 23 pads of 80 um) takes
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

The grid has Metal1 rails, Metal5 straps, and TopMetal1 and TopMetal2 straps
with a core ring on the two top metals, fed only from the ten core supply pads.
Each macro's supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4
stripes. On unturned banks they run north to south and Metal5 straps cross
them. On the turned banks they run east to west, parallel to Metal5, so
TopMetal1 straps reach them with stacked vias. TopMetal2 straps wider than 5 um
keep 5 um from a neighbour that runs beside them for more than 50 um (TM2.bR),
in the ring as well.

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
budget is 4 mV for pads and ring, 10 mV for the top-metal mesh and 7.6 mV for
Metal5, the vias and the rails. For a square mesh fed on all edges with a
uniform load the peak drop is about 0.074 *I* *R*\ :sub:`eff`, so the mesh needs
*R*\ :sub:`eff` below 1.0 ohm per square. TopMetal1 (0.021 ohm per square)
straps of 10 um at a pitch of 200 um per net give 0.42 ohm per square, about
4 mV, which leaves room for the load being concentrated in the macro blocks.
A macro draws about 11 mA per net. The kit's LEF gives 20 ohm per Via4 cut, so
each macro needs at least 80 cuts per net from its Metal4 stripes upward to stay
within 3 mV.
