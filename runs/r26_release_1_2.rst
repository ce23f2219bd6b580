Release 1.2: run r26
====================

Run r26 is ``make signoff`` of commit 06c956e from a clean clone, with an
empty build folder, on 8 flow threads and ``-j 7`` for the sign-off run. It
started at 2026-12-29T04:26:17Z. ``make`` applied ``eco/rtl.patch`` and
``eco/bench.patch`` to a worktree of the commit (``build/rel12/src``), ran
the flow there from synthesis to the chip GDS, wrote the views, ran
``signoff run signoff/archerfish_rel12.toml`` and the project's own checks in
that copy, and then the reset-domain crossing check on release 1.1's
synthesized netlist. Commit 06c956e holds the release 1.2 repairs, the
capture mode's constraint for the scan enable (a multicycle path to the
nine falling-edge scan registers with the tester's stopped-clock protocol,
commit c30b4f2) and ``runs/signoff.csv`` with r25's figures and the timing
figures of that constraint.

The run reproduces r25 exactly: its final database and final netlist have
the same SHA-1 as r25's (``6_final.odb`` d404441c..., ``6_final.v``
3d45fa32...), and so has the flow's scan chain report. ``make layout-png``
on this run's final GDS gave a picture byte for byte equal to
``route_r25.png``, which therefore stands for both runs.

Before the run: the scan-enable constraint on r25's database
-------------------------------------------------------------

The multicycle path of c30b4f2 was first timed on r25's final database
(identical to this run's) with ``signoff run signoff/archerfish_rel12.toml
--only timing``, then again with ``--record``, which wrote the eight timing
figures into ``runs/signoff.csv`` (commit 06c956e)::

    FAIL  slack        67 of 75 items passed, 350 s
            fail output_setup/func/slow_1p08V_125C: -3.6549 ns (at least 0), u_core.u_tap.tdo$_DFF_NN1_/Q to jtag_tdo; 1 of 32 endpoints miss, by 3.655 ns in all
    PASS  exceptions   3 of 3 items passed, 524 s
    figures: period_ns=8.474 setup_slack_ns=-3.6549 hold_slack_ns=0.058316 timed_endpoints=86841 exceptions=46 excepted_endpoints=8238 max_delays_ns=93.896 multicycles=9

Before the constraint the capture mode failed setup at those nine registers
by -4.711 ns (slow), -2.356 ns (typical) and -1.111 ns (fast); with it,
every capture-mode setup item passed (worst +1.539 ns at the slow corner, on
``nand_dq[4]`` into ``read_byte[4]``, not a scan-enable path).

After the run, commit 407e516 added a guard to the constraint that stops
reading the SDC when it finds no falling-edge scan register, so that the
multicycle paths cannot be left without end points. On this database the
guard finds the same nine registers. It stops with the filter spoiled. The
run itself used the constraint of 06c956e without the guard.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, placement
     - 46, 68, 389
     -
   * - tree
     - 223
     - ``clkbuf_1_0__f_core_clk`` and ``clkbuf_0_core_clk`` removed as
       clock buffers without load
   * - global route and its repair
     - 720
     - no overflow; worst setup -4.129 ns (``jtag_tdo``) at the stage's
       estimate
   * - detailed route
     - 2,537
     - 0 violations
   * - ECO
     - 2,738
     - every reroute with 0 violations; at the end one setup endpoint over
       at the slow corner (``jtag_tdo``, -3.655 ns), none at fast, no hold
       endpoint over
   * - final
     - 292
     -

The stage times are longer than r25's, the cause not read (a CI check ran
beside the first 20 minutes only); the results are the same.

Sign-off
--------

The sign-off run (``signoff run signoff/archerfish_rel12.toml -j 7 --out
build/signoff/full`` in the copy) started at 06:45 UTC and ended with::

    PASS  crossings    20 of 20 items passed, 406 s
    PASS  bench        17 of 17 items passed, 499 s
    OPEN  slack        67 of 75 items passed, 789 s
            fail output_setup/func/slow_1p08V_125C: -3.6549 ns (at least 0), u_core.u_tap.tdo$_DFF_NN1_/Q to jtag_tdo; 1 of 32 endpoints miss, by 3.655 ns in all [open: ...]
    PASS  ir           2 of 2 items passed, 1275 s
    PASS  clocks       56 of 56 items passed, 1713 s
    PASS  exceptions   3 of 3 items passed, 1714 s
    PASS  lvs          27 of 27 items passed, 2002 s
    PASS  gatesim      22 of 22 items passed, 2183 s
    PASS  mutants      2 of 2 items passed, 2464 s
    PASS  drc          3 of 3 items passed, 6718 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN archerfish_rel12 (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but slack, whose eight failing items are ``jtag_tdo``
against the rising ``tck`` edge in the four modes at the slow and typical
corners, the pending row ``archerfish_rel12:slack:output_setup/*``. The
lock check is not applicable in the copy, which has no locked originals
beside it; ``signoff lock`` in the checkout passed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - func, mbist
     - +0.079 (``u_core.u_store.capture[0][142]``); ``jtag_tdo`` -3.655
     - +0.007 (``jtag_tdo``)
     - +0.058
   * - shift
     - met; ``jtag_tdo`` -3.655
     - +0.007
     - +0.058
   * - capture
     - +1.539 (``nand_dq[4]`` into ``read_byte[4]``); ``jtag_tdo`` -3.655
     - +0.007
     - +0.058

The scan enable ``host_we_n`` now meets setup and hold in the capture mode
at every corner: the multicycle path of c30b4f2 checks its setup at the
nine falling-edge scan registers against the capture pulse's falling edge,
one and a half periods after the start of the stopped period, and its hold
against the falling edge of the pulse before. Sign-off's exceptions check
lists that multicycle path among those that need the project's proof or
assertion; the scan shift simulation asserts the protocol.

Figures: IR drop 0.51% (6.111 mV), 0.64% at 1.25 times the MBIST power;
clock-pin slew 81.4 ps at typical; clock latency 3.42 ns; power 168.5 mW;
coverage 98.97% of lines and 98.25% of branches; mutants 90% (survivors
``dirty_set_q[3]``, ``u_host_up_sync.sync_meta`` never reset and
``nand_phy.running``) and 100% of the control draw; 0 DRC violations, 897
markers inside the pad black boxes not counted; cell area 977,671 um2,
52,573 placed cells.

Own checks
----------

``make -k own-checks check-rdc`` ran in the copy after the sign-off, and
``make check-rdc-release11`` in the checkout. ``make signoff`` then exited
with status 2 at 2026-12-29T08:52:54Z, since one own check failed::

    XCHECK PASS: no control output unknown after reset
    SCAN PASS: 8 chains, the NAND outputs and the scan enable protocol, 2432 shift clocks at 25 MHz
    SCAN BAD PASS: the check failed chain 3 of the broken netlist and passed the other seven
    SCAN BAD PASS: the check failed the scan enable changed with the clocks running
      FAIL clk: 0.937 ns over 6857 sinks, earliest u_core.u_clkrst.rise_phase$_DFF_PN0_/CLK at 2.103 ns, latest u_core.u_nand.read_byte[0]$_DFFE_NP_/CLK at 3.040 ns
    PASS clk insertion delay: 3.040 ns from the clk port to u_core.u_nand.read_byte[0]$_DFFE_NP_/CLK (limit 3.5 ns)
    PASS hold buffers: 2033 cells, 33015 um2, 3.38% of 977671 um2 of standard cells (limit 8%)
    clock checks: 11 passed, 4 failed
    clock checks on spoiled inputs: 4 failed as they must, 0 did not
    6 passed, 0 failed                      (TopMetal2 spacing and its spoiled twins)
    CHAIN PASS: build/views/scan_chains.txt equals doc/scan_chains.txt below the header
    model: slow_1p08V_125C: every figure within 0.005 ns of flat timing
    model-check failed both spoiled models, as it must
    RDC PASS: every one of 75574 crossings has a written reason (build/rdc/final.txt)
    RDC FAIL: 951 registers without a reason, ...   (release 1.1's synthesized netlist, as it must)

The four failed clock checks are the clock report of the four modes at the
slow corner, each on the ``clk`` skew over every sink: 0.937 ns against the
0.7 ns limit, from the ``nclk`` phase register ``rise_phase``, clocked early
on purpose, to the NAND read capture registers, clocked late on purpose
(pending row ``clk_skew_every_sink``). Without those ten registers the
``clk`` skew is 0.568 ns; ``hclk`` 0.395, ``rclk`` 0.218, ``tck`` 0.386 and
``nclk`` 0.162 ns. The supply straps equal the configuration's feed points
and their spoiled twin failed; the chain-order trace passed and its spoiled
database and swapped listing failed. The checkout was left unmodified
(``git status`` clean after the run).

Not done in this run
--------------------

- Release 1.2 is not signed off: the verdict is SIGNOFF OPEN, and the
  clock report fails on the every-sink ``clk`` skew. Both misses stand in
  ``signoff/pending`` with their figures and causes.
- ``jtag_tdo`` against the rising ``tck`` edge has had one layout, with the
  strongest output pad of the kit (``sg13g2_IOPadOut30mA``) and the TDO
  register one buffer from the ``tck`` pad; the pad into 10 pF takes
  4.36 ns of the 6.46 ns path, against 2.8 ns available.
- The ``clk`` skew over every sink has had no attempt at a layout that
  brings the ten offset registers within 0.7 ns of the other sinks.
- The sign-off's lock check is not applicable in the patched copy;
  ``signoff lock`` in the checkout passed.
