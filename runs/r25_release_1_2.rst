Release 1.2: run r25
====================

Run r25 is release 1.2 laid out from synthesis: the patched RTL of commit
5c64037 (``eco/rtl.patch``) with the constraints of 5400b1a and the flow of
ed2fa01, in a worktree of 36e48b2 with those files in place, on 8 threads.
Release 1.2 was first tried as an ECO on release 1.1's database (run r24),
whose repair did not converge, and the repairs of findings 38 to 45 change
the write-back, NAND and MBIST logic and the constraints besides, so this
run starts from synthesis. The sign-off (``signoff run
signoff/archerfish_rel12.toml -j 7 --record``) and the project's own checks
ran on its final database in the same worktree. This is a development run:
it is not a ``make signoff`` from a clean checkout, and its bench is the one
before the ``map_races`` and ``nand_init`` runs were added.

Two earlier starts of the same run were stopped at global route. The first
showed that the tree stage's new sweep of clock buffers without load found
nothing where it ran, after the falling-edge step, while
``clkbuf_1_0__f_core_clk`` was still without load in ``4_cts.odb``; the
second ran it after the repair of the stage, where the tree stage logged::

    clock buffer without load: clkbuf_1_0__f_core_clk removed
    clock buffer without load: clkbuf_0_core_clk removed

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, placement
     - 32, 60, 331
     -
   * - tree
     - 176
     - the two buffers above removed
   * - global route and its repair
     - 470
     - no overflow; worst setup -4.129 ns on ``jtag_tdo``, -0.218 ns on the
       bank 0 read capture at the stage's estimate
   * - detailed route
     - 2,159
     - no violation
   * - ECO
     - 2,062
     - one setup round added 2 buffers; hold, clock and electrical rounds
       changed nothing
   * - final
     - 272
     -

ECO input and end, timed by ``flow/eco_timing.tcl`` on extracted
parasitics, one corner a session::

    eco timing of 5_route at the slow corner:
    worst slack max -3.655
    worst slack min 0.177
    setup and recovery endpoints over: 5

    eco timing of 6_1_fill at the slow corner (after the electrical step):
    worst slack max -3.655
    setup and recovery endpoints over: 1
    fast corner: worst slack max 0.007, worst slack min 0.058

The four read captures over at the ECO's input (worst -0.16 ns) met
after the setup round, and the one endpoint left is ``jtag_tdo``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, placement, equiv, antenna, coverage, grid,
       parasitics, electrical, corners, macros
     - passed
   * - crossings
     - 14 of 19 with the configuration of ed2fa01: 7,095 crossings of the
       capture mode unlisted, since the scan enable is free there; 20 of 20
       with the capture-mode entry of 132354f (``--only crossings``)
   * - slack
     - 64 of 75: ``jtag_tdo`` in every mode at the slow and typical corners,
       and the scan enable into nine falling-edge registers in capture at
       every corner

::

    fail output_setup/func/slow_1p08V_125C: -3.6549 ns (at least 0), u_core.u_tap.tdo$_DFF_NN1_/Q to jtag_tdo; 1 of 32 endpoints miss, by 3.655 ns in all
    fail setup/capture/slow_1p08V_125C: -4.7106 ns (at least 0), host_we_n to u_core.u_clkrst.fall_phase$_DFF_NN0_/SCE; 9 of 25411 endpoints miss, by 37.92 ns in all

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - func, mbist
     - +0.079 (``u_core.u_store.capture[0][142]``); ``jtag_tdo`` -3.655
     - +0.058
   * - shift
     - met; ``jtag_tdo`` -3.655
     - +0.058
   * - capture
     - scan enable into ``fall_phase`` and ``read_byte[0]`` to ``[7]``
       -4.711 (-2.356 typical, -1.111 fast); at the rising-edge registers
       +13.66; ``jtag_tdo`` -3.655
     - +0.058; scan enable after the shift edge +0.316

``jtag_tdo``: the TAP changes it on the falling ``tck`` edge, and against
the next rising edge the budget leaves half a period less 40% and the 3%
uncertainty, 2.8 ns at 25 MHz. The path from the ``tck`` pad through the
tree, the TDO register and the output pad into 10 pF takes 6.46 ns at the
slow corner and 4.0 ns at typical, most of it in the pad, so a rising-edge
receiver reads it at up to 10.8 MHz (slow) and 17.5 MHz (typical). Against
the falling edge, as the test note's tester strobes it at 25 MHz, the path
has 16 ns to spare.

Scan enable: the capture mode times ``host_we_n`` with the host input
budget, 18 ns after the rising ``hclk`` edge, and a falling-edge register
captures 2 ns after that edge. Such a register also shifts at the falling
edge of every shift cycle, so no single-cycle budget serves both kinds of
register; the test note now says that the tester changes the enable while
the clocks are stopped. The constraint that states that protocol for the
nine registers is not written, and the miss stands in ``signoff/pending``.

Own checks
----------

The clock report fails on the skew over every sink of ``clk``: 0.937 ns at
the slow corner, from ``rise_phase`` at 2.103 ns to ``read_byte[0]`` at
3.040 ns, both clocked apart on purpose; without the ten registers clocked
apart the skew is 0.568 ns. ``hclk`` 0.395, ``rclk`` 0.218, ``tck`` 0.386
and ``nclk`` 0.162 ns over every sink. Insertion delay 3.040 ns, hold
buffers 3.38% of the standard-cell area. The scan shift passed on every
chain (2,432 shift clocks) and its spoiled twin failed.

The sign-off ended with::

    PASS  drc          3 of 3 items passed, 6694 s
    SIGNOFF FAIL archerfish_rel12 (not signed off): 26 passed; failed: crossings, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

with IR drop 0.51% (6.11 mV), 0.64% at 1.25 times the MBIST power, clock-pin
slew 81.4 ps at typical and clock latency 3.42 ns among its figures. Its
``--record`` wrote ``runs/signoff.csv``, which now holds r25's figures.

Not done in this run: a ``make signoff`` from a clean checkout, so release
1.2 is not signed off; this record's sign-off ran before the capture-mode
crossing entry was committed, so its crossings result is the one above.
