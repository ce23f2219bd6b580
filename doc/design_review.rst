=====================================
Archerfish-NFC design review findings
=====================================

The architecture was reviewed against the requirements by working concrete
cases through it and recomputing its budgets from the kit's views. A second
review of the revised plan followed, and a third review covered the changes
made during implementation. Each finding below is a case that failed, with
the fix now in the specification or the reason for none, and the test or run
that covers it. Severity is high where data is lost or a fixed target cannot
be met, medium where a check or a margin is missing, and low where only an
unusual procedure or a very long run is affected.

Bench runs are named by the testbench plusarg that selects them
(``+test=review`` is the run ``review``). The last column names the bench
run, the protocol model (``make model``) or the sign-off check that must cover
each finding, and states no result. What ran on the routed layout (runs r6
and r6b) is given in the last section.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - ``nclk`` as a gate open one ``clk`` cycle in three gave 4.24 ns strobe
       phases, below tWP and tRP of every ONFI mode, and the dies start in
       mode 0.
     - high
     - ``nclk`` is a 50% divide-by-3 from a rising-edge counter and a
       falling-edge register (12.71 ns phases), run at ``clk``/12 until SET
       FEATURES selects mode 4. The strobes are the forwarded clocks
       ``nclk_we`` and ``nclk_re``.
     - Run ``review``, whose NAND model checks tWP, tWH, tRP, tREH, tDS and
       tDH and fails unless strobes were checked in both modes. Sign-off
       timing of the strobe clocks.
   * - 2
     - A host write to a page whose line had already gone to NAND during its
       write-back landed in the frame, the frame was then released to a
       waiting fill, and the write was lost.
     - high
     - A write to a pinned frame sets its dirty line. At program pass the
       frame stays resident, and dirty if a line was written, so the fill
       takes another victim.
     - Protocol model data property and its counterexample. Run ``review``,
       which writes the page in each phase of its write-back and reads it
       after a forced refill.
   * - 3
     - A two-byte write held in a write-combining entry with no flush, then a
       read hit of the same word, returned the old bank bytes.
     - high
     - The lookup compares the line with both entries and the word select
       lays their masked bytes over the bank data.
     - Run ``review``, write then read of one word for every byte-enable
       pattern.
   * - 4
     - Two write misses held both entries, a third write waited at the FIFO
       head for the array time, and a read hit behind it took over 1,000
       ``hclk`` cycles against 8.
     - high
     - Writes are accepted only against a credit from the core, so a write at
       the head waits at most 3 ``clk`` (line writer, victim commit). Reads
       have first claim on the bank ports. A hit keeps its first beat at
       edge 8 when it is answered within 9 ``clk`` of becoming visible at
       the head, waits behind a write included. A read after an abandoned
       read is the one exception (finding 19).
     - Run ``review``, both entries held by misses and then a read hit, and
       ``FIGURE hit_hclk`` in runs ``workload`` and ``review``.
   * - 5
     - ``jtag_tdo`` launched on the falling edge with a 40% budget against
       the next rising edge left 2.8 ns after uncertainty, less than any
       output pad at the slow corner.
     - high
     - The tester samples on the falling edge one period after launch and the
       budget counts from there. ``jtag_tdo`` uses a 30 mA pad with its
       register beside it.
     - Sign-off port budgets and slack on ``jtag_tdo`` in every mode. Run
       ``mbist``, whose JTAG driver samples on the falling edge. The test
       note states the strobe edge.
   * - 6
     - Map entries were random after power-up and 0 after MBIST, which reads
       as die 0 page 0, so a miss filled from a live page and a later
       write-back marked it stale.
     - high
     - The map is swept to all ones after every ``clk`` reset release, host
       port and ring wait for the sweep, and the ring writes map entries. The
       MBIST instruction and a running engine hold the functional domains in
       reset, so leaving MBIST always passes through the sweep.
     - Run ``restore``, unmapped reads after reset with no NAND read and a
       read in the first cycle after reset. Run ``mbist``, unmapped reads
       after MBIST with no NAND read. Run ``resets``.
   * - 7
     - Two strips of two-by-two banks needed 2,072 um along a 2,050 um edge,
       and the outer row pushed about 440 nets into a 40 um channel facing a
       macro's back.
     - high
     - Banks in face-to-face pairs across channels of about 120 um that open
       toward the merge unit, north block turned and east block unturned,
       1,869 um along each edge.
     - Global route without overflow with its congestion map in the run
       records, and the floorplan check (pin sides, keep-outs, orientation).
   * - 8
     - The two-port Liberty times ``A_DOUT`` only from ``A_CLK`` (``rclk``),
       so BIST reads through port A at 118 MHz were untimed and looked like
       an unsynchronized crossing.
     - medium
     - BIST writes through port A and reads through port B, with ``B_CLK``
       and ``B_BIST_CLK`` on one ``clk`` net.
     - ``mbist`` timing showing the ``B_DOUT`` paths from ``clk``, and run
       ``mbist`` on the final netlist.
   * - 9
     - On the turned banks the Metal4 supply stripes run parallel to Metal5,
       so no Metal5 strap could reach them.
     - medium
     - TopMetal1 straps reach the turned banks with stacked vias.
     - Sign-off grid and macro checks (every supply pin connected) and static
       IR drop at each bank.
   * - 10
     - The driver could push page ``16'hFFFF`` (its complement passes the
       check), a write-back programmed it, and the next miss read the entry
       as unmapped.
     - medium
     - The page is reserved. The ring refuses it at the push with the error
       bit, and the pop check rejects it.
     - Runs ``ring`` and ``restore``, a push of ``16'hFFFF`` refused with the
       error bit and the free count and reject count unchanged.
   * - 11
     - With the ONFI waits counted a page transfer took 6,190 to 6,210
       cycles against about 6,200.
     - medium
     - The goal is read as 6,250 cycles (1%), with the mode 4 waits in the
       bench's NAND model and the array time left out. As built a fill takes
       6,200 cycles at worst and a write-back 6,240 in unit simulation, with
       the marker bytes of finding 22 and the discarded read periods of
       finding 21.
     - ``FIGURE page_cycles`` over fills and write-backs in run ``workload``.
   * - 12
     - A cell ceiling of 58,000 lets synthesis hold 87,000 cells, three times
       the planned 29,000.
     - medium
     - Not changed, because synthesis settings alone move the count by half.
       The size is held by the count at the first synthesis, reported against
       29,000 with ``MERGE_BYTES`` set to come nearest it, and by the
       placed-cell count in every run record.
     - Cell count in the run records at each synthesis.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 13
     - A read met a write-combining entry while its flush was on the way to
       the banks. The entry was already released and the bank not yet
       written, so the read returned old bytes.
     - high
     - The entry is itself the flush line register and stays valid until its
       last bank write. The matched bytes and mask travel with the read to the
       word select. A frame with a flush pending is kept out of victim choice.
     - Run ``review``, a read of the flushed word at each delay after the
       write, and the protocol model's data property.
   * - 14
     - A reset lost the location of every page programmed since the driver
       last saved its map, so those pages read as their older copies.
     - high
     - Every program writes six spare bytes at columns 2050 to 2055 after
       ``FFh`` at 2048 and 2049 (finding 22), bytes 0 and 1 =
       ``{4'hA, lpn[11:0]}`` and bytes 2 to 5 a 32-bit sequence number. A
       ring command reads a page's spare bytes so the driver can rebuild the
       map. The write-back grows by eight periods (24 cycles), still under
       6,250.
     - Run ``restore``, which writes back pages, resets, also during a
       write-back, rebuilds the map from spare reads and reads the data back.
       Run ``ring`` (read spare, set sequence) and ``FIGURE page_cycles``.
   * - 15
     - The host port opened as soon as the sweep ended, before the driver had
       restored the map, so a miss could read the erased state of a mapped
       page.
     - high
     - A map-restored bit, set by the driver through the ring and cleared by
       every ``clk`` reset, gates ``core_ready`` with sweep done.
     - Run ``restore``, host bursts before map restored and a read in the
       first cycle after reset. Runs ``resets`` and ``crossing``.
   * - 16
     - The 12 ns NAND input budget from the falling strobe hides the real
       arrival. With tREA of 20 ns in mode 4 the data reach the pad 20 ns
       plus board delay after the falling ``nand_re_n`` there, and were
       captured 25.42 ns after the ``nclk`` edge that made it fall.
     - high
     - The read capture moves to the falling edge of ``clk`` 3.5 periods
       (29.66 ns) after the strobe falls, inside the data window from tREA
       (20 ns) to tRLOH (5 ns) after the next falling strobe (30.42 ns). Every
       kept byte has a following strobe (finding 21). That leaves 7.41 ns for
       the output and input paths with 2 ns of board. The timing exception
       is a multicycle from ``nand_dq`` to ``clk`` with input delays of
       22.0 ns and 5.0 ns against the falling ``nclk_re``.
     - Sign-off timing of ``nand_dq`` with the multicycle in ``func`` and
       ``mbist`` at both corners. The 5.0 ns minimum fails the locked 0 ns
       and is an open item. The NAND model, which drives a wrong byte
       outside the window, in every run that reads the dies.
   * - 17
     - The strobe low pulse of 12.71 ns is 0.71 ns above tWP and tRP of 12 ns
       at a perfect 50% ``clk``, and no duty range or pulse check existed.
     - medium
     - ``clk`` duty is specified as 47% to 53% (12.46 ns at the source) with
       a pulse-width check at ``nand_we_n`` and ``nand_re_n`` at the slow and
       fast corners, which fails below 12.0 ns low or 10.0 ns high.
     - The project's pulse-width check (``scripts/strobe_pulse.tcl``, run by
       ``make clock-checks``) on the routed layout. The NAND model checks tWP
       and tRP in simulation at 50%.

Review of the implementation changes
====================================

The changes made to the plan while the RTL was written were reviewed on the
requirements, the plan and the list of changes, by a reviewer who had no part
in them. The reviewer worked concrete cases through each change as in the
reviews above. A change that was found sound is listed with the case that
was tried.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 18
     - Sound. Writes wait 1 to 3 ``clk`` at the FIFO head and a read behind
       them waits too. Tried at ``MERGE_BYTES`` = 32 with a flush of 2
       ``clk`` and then a failed fill commit of 1 ``clk`` ahead of the
       write, a read hit pushed one ``hclk`` after it, and again with two
       writes ahead. The first beat came at edge 7 in the RTL reviewed.
     - none
     - None needed. The read loses at most 3 ``clk``, which the read-hit
       budget (*N* at most 9) carries.
     - Run ``review``, read hits behind writes held by misses with the
       8-edge check, and ``FIGURE hit_hclk``.
   * - 19
     - With one host read in flight, a read abandoned before its data (its
       burst ended at edge 1) followed by a read hit with its address phase
       at edge 3 gave the hit's first beat at edge 9. When the abandoned read
       was a miss, the hit waited for the whole fill.
     - high
     - Not changed. The specification states that a read which follows an
       abandoned read waits for it and is not held to 8 ``hclk``, and that
       every other read hit is. Parking a miss and spacing the responses
       4 ``clk`` apart in the core would remove the case, and was not built.
     - The bench's 8-edge check on every other read hit. No bench case yet
       abandons a miss and then reads a hit.
   * - 20
     - The TAP kept its hold until the run ended, from the running flag
       synchronized into ``tck``. Loading SCAN during a run released the
       functional domains through the test-mode reset bypass while the
       engine still drove the macros, and a ``tck`` stopped after leaving
       MBIST kept the domains held.
     - low
     - Fixed. ``af_clkrst`` holds the ``clk``, ``hclk``, ``rclk`` and
       ``nclk`` resets while the engine's running flag (``clk`` domain) is 1
       outside test mode, and the TAP's hold follows the MBIST instruction
       alone. SCAN during a run is outside the test procedure.
     - Run ``mbist`` (MBIST through the TAP, unmapped reads after it) and run
       ``resets`` (the hold in traffic). No run yet resets the TAP or stops
       ``tck`` during a run.
   * - 21
     - With the capture at 29.66 ns, the last byte of a read sequence had no
       following ``nand_re_n``, so the die held it only until tRHOH after
       the rising strobe (27.71 ns). Hold failed by about 0.1 ns at the fast
       corner, and setup failed by up to 1 ns with 1 ns of board each way.
     - high
     - Fixed. Every read sequence (page, spare and status) ends with a
       discarded read period, so every kept byte has a following strobe and
       the tRLOH window to 30.42 ns. No idle period may follow a kept read
       period, so a page read never pauses and the fill queue covers
       ``fill_ready`` low for up to 9 ``clk``. The board round trip is
       limited to 2 ns inside the 22 ns input delay, and setup is decided at
       sign-off.
     - Sign-off timing of ``nand_dq`` in ``func`` and ``mbist`` at both
       corners. The NAND model's wrong byte outside the data window in every
       run that reads the dies. ``FIGURE page_cycles`` for the added
       periods.
   * - 22
     - Spare byte 0 was written at column 2048, the ONFI factory bad-block
       marker, so a program of a logical page with ``lpn[7:0]`` = 0 (pages
       ``0x000``, ``0x100`` and so on) wrote 00h there and a good block could
       read as bad. Separately, the 32-bit sequence number wraps, after which
       the highest number no longer marks the newest copy.
     - medium, low
     - Fixed. Columns 2048 and 2049 get ``FFh``, the six spare bytes go to
       columns 2050 to 2055 and read spare starts at 2050, which makes a
       write-back 6,240 ``clk`` at worst. The driver compares sequence
       numbers in serial-number arithmetic (*a* is newer than *b* when
       (*a* - *b*) mod 2\ :sup:`32` is below 2\ :sup:`31`).
     - Runs ``ring`` and ``restore`` (read spare, map rebuilt from the spare
       bytes) and the NAND model's check of ``FFh`` at columns 2048 and 2049
       in every program. The wrap is a driver rule, and no run wraps the
       counter.
   * - 23
     - The timing of the NAND pin registers was found sound. Leaving SCAN
       with ``rst_n`` high ended the forcing of the chip enables and
       ``nand_wp_n`` while the NAND sequencer held a scanned-in state, which
       could issue an erase.
     - medium
     - Test procedure. ``rst_n`` is held low while the instruction after
       SCAN is loaded, as the test note states.
     - The test note's procedure. Run ``mbist`` checks that both chip
       enables stay high and ``nand_wp_n`` low while SCAN is loaded. The
       scan shift simulation (``make scan-shift``) checks the same pins in
       every shift cycle.
   * - 24
     - Sound. The map sweep takes 513 cycles and ring requests are served
       after it. The sweep-done bit of the status word can only read 1,
       because status is itself served only after the sweep.
     - low
     - The specification states that a status answer itself shows that the
       sweep has ended.
     - The driver start of every bench run, which polls status after each
       reset.

Change after sign-off
=====================

The sign-off of the routed chip gave cases that the RTL had to meet by
changes of their own. They were not put to a reviewer.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 25
     - Sign-off of run r6 missed setup in ``func`` and ``mbist`` by 0.878 ns
       at the slow corner on 108 endpoints. The load select and the shift
       select of the two 512-bit write-back line registers each reached
       1,024 flops from one register through a buffer tree of about 15
       levels.
     - high
     - Each 64-bit segment of each line has a load select and a shift
       select register of its own, 32 registers in all, kept apart in
       synthesis and loaded a cycle ahead: the load select from the
       line-read stage, the shift select from the controller's send
       decision for the next cycle (``wb_load_next``). The send decision
       is now a register with the same value in every cycle as before.
     - Every bench run, the write-back path in ``workload``, ``review`` and
       ``restore`` among them; coverage; equivalence and slack in the
       sign-off of the next run.
   * - 26
     - Sign-off of run r7 missed setup in ``func`` and ``mbist`` by 0.126 ns
       at the slow corner on 11 endpoints of the fill line register. The
       decision that a fill's page is unmapped comes from the page-map
       response late in its cycle and set all 512 flops of the fill line
       to ones in the same cycle.
     - high
     - Each 64-bit segment of the fill line takes the decision through a
       register of its own (8, kept apart in synthesis) and sets its bytes
       a cycle later. No fill byte arrives and no fill line is written in
       that cycle, because the decision also marks the line full, and the
       line writer issues the first bank write two cycles later.
     - Every bench run, unmapped-page fills in ``workload`` and ``restore``
       among them; coverage; equivalence and slack in the sign-off of the
       next run.
   * - 27
     - Sign-off of run r7c missed setup by 0.334 ns at the slow corner on
       the host read response, from the word select register of the read
       pipeline through the 8-to-1 word multiplexer of 64 bits to the
       response register.
     - medium
     - Each byte lane of the word select has a one-hot select register of
       its own (8 of 8 bits, kept apart in synthesis), decoded a cycle
       ahead from the previous pipeline stage, so that no select drives
       more than the eight bytes of its lane.
     - Every bench run; coverage; equivalence and slack in the sign-off of
       the next run.
   * - 28
     - A ``clk`` reset alone that began between the host port's wait
       decision for a write beat into the next chunk and that beat lost the
       pending chunk: the crossing refused the push, and ``af_host`` still
       counted the chunk as pushed and loaded the new one over it.
     - high
     - A chunk counts as pushed only when the crossing takes the push. A
       refused push at such a beat keeps the chunk pending and holds the
       beat in a register of its own (41 flops), with ``host_wait`` at 1,
       until the chunk is taken. A reset that begins inside the setup and
       hold window of an ``hclk`` edge can still be seen differently by the
       registers that use ``host_live``.
     - Run ``alone`` (now in the sign-off list), seeds 1 to 10; every bench
       run; mutants (the ``host_live`` survivor is now caught); coverage.
   * - 29
     - The plan puts a collar with registered inputs at each macro, but
       synthesis kept one set of macro-input, check and expected-data
       registers for the collars, because every collar registers the same
       sequencer step. That one set fanned out across the chip, and at the
       ECO's input of run r13 the worst path ran from it to the mismatch
       flags of bank 6's collar (-0.833 ns at the slow corner).
     - medium
     - Each collar keeps its own 17 registers (``keep``), so the plan and
       the netlist agree: 164 more flops and 6,564 um2 more at synthesis,
       about 0.15% of the core, within the utilization target. The
       sequencer's step registers still drive the eleven collars, a whole
       cycle away.
     - Every bench run (14 of 14, the same figures) and coverage (98.95%
       lines, 97.78% branches) on the new RTL; in run r23's full sign-off,
       mutants 28 of 30 and 20 of 20, equivalence 6 of 6 and the MBIST run
       through the TAP on the final netlist (16 of 16).

Review of the release 1.2 change
================================

Release 1.2 is release 1.1's RTL with the change of this section and the
repairs of the next, laid out from synthesis. The change was reviewed by a
reviewer who had no part in it, given the requirements, the plan and the
change, working cases edge by edge with the clock periods and the reset path
delays that static timing gave on release 1.1's database. Findings 31 to 37
are that review's. Finding 30 is the fault that the change answers, found on
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 30
     - Both stages of every live and ready synchronizer were cleared by the
       other domain's reset, so a ``clk`` reset changed ``host_live``,
       ``push_ready``, ``rsp_valid``, ``credit_avail`` and ``core_ready`` at
       the host port asynchronously to ``hclk``. A reset that began inside
       the setup and hold window of an ``hclk`` edge could be seen at that
       edge by some of the 856 registers that read these synchronizers and
       not by others, for example a chunk counted as pushed while its beat
       is also held. The ``clk`` side and both sides of the free list had
       the same structure.
     - high
     - The other side's reset clears the first stage alone
       (``af_sync_link``), and the second stage, which only the own reset
       clears, takes the change at one edge F of the own clock, seen there
       by every register. A port now closes one edge later, and the table of
       Archerfish-NFC interface, section One domain alone, gives what
       crosses up to F.
     - The reset-domain crossing check of the final netlist, which fails on
       release 1.1's and passes on release 1.2's (``make signoff``); runs
       ``alone`` and ``window``; the timed simulation of the final netlist.
   * - 31
     - A write chunk or read pushed at F survived a one-period ``clk``
       reset: F can fall 28.5 ns after the reset at the slow corner, and the
       ``clk`` side had stopped following the write pointer 42 ns after it,
       before the push had crossed. The core later ran the stale write and
       returned a credit that the host port had not counted, so the port's
       credit count wrapped and every later write waited.
     - high
     - The ``clk`` side waits six cycles instead of two after seeing the
       other side up (four more settle registers in the request FIFO and in
       the free list), so it follows the write pointer for at least 76 ns
       after the shortest reset, and a push at F is always dropped.
     - Runs ``alone`` and ``window``; the timed simulation of the final
       netlist at the slow and fast corners.
   * - 32
     - The core's answer data was cleared by a ``clk`` reset. A reset within
       about 120 ns after an answer let the ring report done with data 0 (a
       failed erase read as passed, a map read as page 0), and where the
       cleared answer toggle equalled the request toggle, a request that was
       never answered was reported and never run.
     - high
     - The answer toggle and data are cleared only by ``rst_n``, so a
       ``clk`` reset alone leaves them as they are. A request answered
       before the reset is not run again, and one not yet answered runs
       after the sweep.
     - The reset-domain crossing check; runs ``alone``, ``resets`` and
       ``crossing``.
   * - 33
     - An ``rclk`` reset alone (a short MBIST hold caught only by an
       ``rclk`` edge) that began inside the setup and hold window of the
       ``clk`` edge at which the core loads a request could load a mix of old
       and cleared request fields, so the core could run any operation with
       partly cleared fields.
     - medium
     - The request toggle and fields are cleared only by ``rst_n``, whose
       release reaches them from the ``clk`` domain's base synchronizer
       while the ring is still in reset, so an ``rclk`` reset alone never
       changes what the core reads.
     - The reset-domain crossing check; sign-off crossings (the release is a
       listed crossing with its reason); runs ``resets`` and ``crossing``.
   * - 34
     - The new rule that a transfer accepted after another domain's reset
       has begun is never lost does not hold for a ring push that the free
       list takes at F: it is reported done and lost with the list.
     - medium
     - The push was accepted at its load edge, before the reset began, so
       the rule holds as stated. The specification says that such a push
       is lost and that the driver pushes its free pages again after every
       ``clk`` reset.
     - Runs ``alone`` (push in the reset refused) and ``window``.
   * - 35
     - The specification claimed settling time for the second stage that
       nothing measured, and static timing on release 1.1's database gave
       less for ``u_host_up_sync`` (2.25 ns) than the 3 ns claimed.
     - low
     - The specification gives the setup slack of the paths from the five
       second stages on release 1.2's database (2.19 ns the least, at
       ``u_host_up_sync``, run r24).
     - ``eco/sync_slack.tcl`` on the ECO's database; sign-off setup of
       release 1.2 at the slow corner.
   * - 36
     - The controller can take the head of the free list at F + 1 as well as
       at F, since ``fl_valid`` is not gated by the live flag.
     - low
     - The specification says F or F + 1. The entry taken is complete and
       correct either way.
     - Runs ``resets`` and ``crossing``.
   * - 37
     - The plan still said that a port closes at once, and the new text said
       that every register closes at one edge although the host port's live
       and ready flags have separate first stages and can close one edge
       apart, that a response crossing at F is given, and that every read
       pushed up to F is lost.
     - low
     - The plan and the interface text are corrected. The live and ready
       flags closing one edge apart is harmless, since the port reads each
       at one edge, and a response crossing at F is dropped and the read is
       requested again.
     - Runs ``alone`` and ``window``.

Repairs in release 1.2
======================

Findings 38 to 45 were found in release 1.2's RTL and constraints after the
change above, each with the failing case given. The repairs go into the same
layout. Findings 46 to 48 are those of a reviewer who had no part in the
repairs, given the requirements, the plan and the repairs, working cases
cycle by cycle in unit benches of the changed modules.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 38
     - A fill's map read in the cycle in which a write-back that had passed
       its program asked for its map write was served instead, and the
       write-back took it as its own, so the map kept the old page for the
       written-back logical page. In the cycle of the write-back's map read
       the write-back waited for the fill's response for good, and with all
       four slots stuck no dirty frame was written back again.
     - high
     - The write-back moves on only when its own request is served. Once its
       map read has been served, the fill and the ring are held off the map
       until its map write has been served.
     - Run ``map_races`` (``writeback_map``).
   * - 39
     - The init's closing busy was judged in every ``clk`` cycle, and so
       read a ready level sampled before tWB had passed. With ready/busy
       falling 197 ns after the last SET FEATURES byte, the chip enable rose
       and the bus went to ``clk``/3 while the die was busy and still in
       timing mode 0.
     - high
     - A guarded finish is judged at a period start, as every issued step is.
     - Run ``nand_init`` (``init_busy``).
   * - 40
     - The sequencer accepted a command before the period start at which the
       ended operation's chip enable rises. After init a read spare or erase
       of die 1 that waited for init done was accepted two cycles later, and
       its select period had no falling chip enable.
     - high
     - A command is accepted only once the chip enable has risen.
     - Run ``nand_init`` (``init_select``).
   * - 41
     - A map restored that the ring accepted as the MBIST hold began
       survived the ``clk`` reset and, executed after the sweep, opened the
       host port with an empty map. Host reads of mapped pages returned
       ``FFh``, and writes filled pages as unmapped.
     - high
     - A request pending when a ``clk`` reset ends is marked. A map restored
       so marked is answered but leaves the bit at 0, so the port opens only
       on one that the driver sends after the reset.
     - Run ``map_races`` (``hold_restore``).
   * - 42
     - The MBIST engine raised done one ``clk`` period after the last edge at
       which a fail flag can change, and the TAP synchronizes both through
       one synchronizer bounded by one ``clk`` period without clock latency,
       so a capture could show done = 1 with a fail flag still 0.
     - medium
     - Done rises five periods after that edge. The order then holds while
       a collar's clock latency exceeds the engine's by less than four
       periods (33.9 ns), and sign-off's clock latency figure bounds both.
     - Run ``mbist``; sign-off clocks (latency) and crossings.
   * - 43
     - ``jtag_tdo`` was timed against the next falling ``tck`` edge, where an
       IEEE 1149.1 receiver samples it on the rising edge half a period after
       it changes, which leaves the chip 4 ns instead of 24 ns.
     - medium
     - Every mode times it against the rising edge. The test note keeps the
       falling-edge strobe for testing at 25 MHz.
     - Sign-off setup of every mode; the README's JTAG row.
   * - 44
     - The skew figure left out the ``nclk`` phase registers and the NAND
       read capture registers, which are clocked apart on purpose.
     - low
     - The clock report gives the skew over every sink as well, and the
       limit binds it.
     - ``make clock-checks``; the README's skew row.
   * - 45
     - The scan enable (``test_mode`` and ``host_we_n``) was held constant
       in every mode, so its change between the last shift edge and the
       capture edge was timed in none.
     - medium
     - The capture mode has no case analysis on ``host_we_n``, which is timed
       as an input with the tester's budget, setup to the capture edge and
       hold after the shift edge at every scan register. The tester changes
       it only in a period with the clocks stopped, so at the nine
       falling-edge scan registers setup is checked at the capture pulse's
       falling edge (a multicycle path), and the scan shift simulation
       asserts that protocol.
     - Sign-off setup and hold of the capture mode; ``make scan-shift`` and
       ``make scan-shift-bad``.
   * - 46
     - After a ``clk`` reset alone the ring keeps taking frames, and a map
       restored that it takes after the first ``clk`` edge that follows the
       release, for example 40 ns later and before any map write, is not
       marked and opens the port over the swept map.
     - medium
     - None in the RTL. The rule is that the port opens only on a map
       restored that the driver sends after the reset, and the driver sends
       it only once it has restored the map (Archerfish-NFC integration
       notes, Driver obligations). The interface row now names requests
       accepted before the domain left reset.
     - Run ``map_races`` (``hold_restore``) for the marked case.
   * - 47
     - At the start of an MBIST run done falls at the edge that starts it and
       the fail flags clear one edge later, so with a later engine clock a
       capture in that gap could read done = 1 of the run before with its
       fail flags already cleared.
     - low
     - None. The window lies within two ``clk`` periods of the start, where
       the test note reads nothing: the status is read only after the wait
       *W* of at least 1,089 ``tck`` cycles.
     - Archerfish-NFC test note, Sequence.
   * - 48
     - Die 0's chip enable stayed low after its init's closing busy until
       die 1's select period, against the text that it rises in the first
       period after the closing busy.
     - low
     - The interface text now says so. No strobe reaches die 0 in that
       time, so the die sees no command.
     - Run ``nand_init``, whose die model reports every cycle that reaches
       a die.

Coverage on the routed layout
=============================

Run r6 routed the whole chip with the ECO stage, and the full sign-off and
the project's checks ran on its GDS with seal ring and fill. Run r6b is the
same database after a second ECO round, with sign-off's timing, electrical
and clock checks.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Result on runs r6 and r6b
   * - 1, 17
     - The pulse-width check passed at both strobe pads at the slow and fast
       corners (12.52 ns low and 10.46 ns high at worst). Sign-off setup and
       hold of ``nclk_we`` passed; its port-skew check failed for the
       ``nand_dq`` capture registers (0.69 ns of 0.5 ns).
   * - 5
     - Sign-off's port budgets, apart from the pending NAND input minimum,
       and every output setup and hold check passed, ``jtag_tdo`` among them.
   * - 7
     - Global route with no overflow, detailed route with no violation, also
       after the ECO rounds, and the floorplan check passed.
   * - 8
     - ``mbist`` timing ran at every corner. Hold passed everywhere; setup at
       the slow corner missed by 0.878 ns at the write-back line registers
       after one ECO round (r6) and passed by 0.028 ns after two (r6b). The
       MBIST run through the TAP passed on the final netlist.
   * - 9
     - Sign-off grid and macro checks passed, and the static IR drop passed
       at 1.25 times the MBIST power (0.62% at VDD, 0.61% at VSS).
   * - 12
     - 33,215 netlist cells without ties and buffers, 42,976 synthesized
       (RTL unchanged since r5).
   * - 16
     - Sign-off timing of ``nand_dq`` in func met setup by 0.39 ns at the
       slow corner and hold by 0.41 ns at the fast one. Run r5 had missed
       setup by 1.12 ns; this table gave it as met then, from a figure taken
       with placement estimates. The input minimum of 5.0 ns still fails the
       locked 0 ns, as pending.
   * - 23
     - The scan shift simulation held both chip enables high and
       ``nand_wp_n`` low in every shift cycle on the final netlist.
