Release 1.2: run r28
====================

Run r28 is ``make signoff`` of commit 37f57f5 from a clean clone, with an
empty build folder, on 8 flow threads and ``-j 7`` for the sign-off run. It
started at 2026-12-29T22:02:42Z. The commit differs from r26's (06c956e) in
the guard of the scan-enable constraint (407e516), the scan shift
simulation's protocol assertion, ``signoff/pending`` and documents, and its
flow is r26's. The run confirms r26 at the commit that the README now names.

The layout is r25's and r26's byte for byte: ``6_final.odb`` d404441c...
and ``6_final.v`` 3d45fa32... (SHA-1), so ``route_r25.png`` stands for it.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, placement
     - 40, 66, 342
     -
   * - tree, global route
     - 208, 557
     - no overflow
   * - detailed route
     - 2,586
     - 0 violations
   * - ECO
     - 2,393
     - every reroute with 0 violations
   * - final
     - 272
     -

Sign-off
--------

The sign-off run (``signoff run signoff/archerfish_rel12.toml -j 7 --out
build/signoff/full`` in the copy) started at 00:12:41 UTC and ended with::

    PASS  crossings    20 of 20 items passed, 204 s
    PASS  bench        17 of 17 items passed, 445 s
    OPEN  slack        67 of 75 items passed, 847 s
            fail output_setup/func/slow_1p08V_125C: -3.6549 ns (at least 0), u_core.u_tap.tdo$_DFF_NN1_/Q to jtag_tdo; 1 of 32 endpoints miss, by 3.655 ns in all [open: ...]
    PASS  ir           2 of 2 items passed, 1559 s
    PASS  clocks       56 of 56 items passed, 2003 s
    PASS  exceptions   3 of 3 items passed, 2003 s
    PASS  gatesim      22 of 22 items passed, 2207 s
    PASS  lvs          27 of 27 items passed, 2216 s
    PASS  mutants      2 of 2 items passed, 2685 s
    PASS  rtl          6 of 6 items passed, 2763 s
    PASS  drc          3 of 3 items passed, 7718 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN archerfish_rel12 (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults

As in r26, every check passed but slack, whose eight failing items are
``jtag_tdo`` against the rising ``tck`` edge in the four modes at the slow
(-3.655 ns) and typical (-1.199 ns) corners, the pending row
``archerfish_rel12:slack:output_setup/*``. The figures equal r26's::

    figures: ... power_mw=168.51 period_ns=8.474 setup_slack_ns=-3.6549 hold_slack_ns=0.058316 timed_endpoints=86841 exceptions=46 excepted_endpoints=8238 max_delays_ns=93.896 multicycles=9 ir_drop_125_pct=0.63656

Own checks
----------

``make -k own-checks check-rdc`` ran in the copy after the sign-off, and
``make check-rdc-release11`` in the checkout. ``make signoff`` then exited
with status 2 at 2026-12-30T02:45:40Z, since one own check failed::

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
slow corner, each on the ``clk`` skew over every sink (pending row
``clk_skew_every_sink``), as in r26. The checkout was left unmodified
(``git status`` clean after the run).

Not done in this run
--------------------

- Release 1.2 is not signed off: the verdict is SIGNOFF OPEN on
  ``jtag_tdo`` alone, and the clock report fails on the every-sink ``clk``
  skew. Both stand in ``signoff/pending`` with their figures and causes.
- The sign-off's lock check is not applicable in the patched copy;
  ``signoff lock`` in the checkout passed.
