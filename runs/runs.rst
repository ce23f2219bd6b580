====
Runs
====

Every run of the flow that decided something, newest last. Slack is at the slow
corner with placement parasitics and ideal clocks unless the stage says
otherwise. Cells count every placed instance without pads, fill and tap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS clk (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Area (um2)
     - Cells
   * - r1
     - working tree of 23:18 (before ad04d40)
     - global route
     - not read
     - not read
     - not run
     - 26
     - not run
     - not read
     - 46,561 synthesized
   * - r2
     - working tree of 01:20 (between 212ab1a and 55cad38)
     - global route
     - -12.73
     - -23,698
     - not run
     - 3
     - not run
     - 2,382,690 (56%)
     - 42,862 synthesized, 33,092 without buffers
   * - r2b
     - r2's placed database
     - placement, setup repair stopped after 310 moves
     - -6.21
     - -1,556
     - not run
     - not run
     - not run
     - not read
     - r2 plus 17 resized, 246 buffered
   * - r3
     - commit 0e67c34
     - placement with setup repair
     - -0.116 (after repair; -6.72 before)
     - -49.09 after repair
     - not run
     - not run
     - not run
     - not read
     - 42,475 synthesized, 7,446 flops

   * - r4
     - commit 20d2d4a
     - clock tree (three trees), global route stopped
     - -1.39 (slow corner alone, first tree)
     - -152.8 (flow, both corners)
     - -1.50 (flow, first tree)
     - did not converge (tree on the top metals)
     - not run
     - not read
     - 42,976 synthesized
   * - r5
     - flow of be28968, RTL of 20d2d4a
     - chip GDS with seal ring and fill, full sign-off (SIGNOFF FAIL, 24 checks pass)
     - -1.42 (sign-off, slow corner); +0.57 with the project's estimates
     - -132.9 (sign-off, func, slow corner)
     - -0.07 (sign-off, fast corner, SRAM inputs)
     - 0
     - 0 router violations; sign-off DRC: 39 TM2.bR, 20 fill windows, 1 global density, 12 fill spacing
     - 2,287,119 netlist cells and macros (52.5%), 57.8% with the flow's buffers
     - 33,215 netlist cells, 2,900 clock-tree, 1,038 hold, 7,182 repair buffers

   * - r6
     - flow of 36ccbfc (one ECO round), RTL of 20d2d4a
     - chip GDS after the ECO stage, full sign-off (SIGNOFF FAIL)
     - -0.878 (sign-off, slow corner, 108 endpoints); -1.594 before the ECO
     - -31.48 (sign-off, func, slow corner)
     - +0.008 (sign-off, fast corner)
     - 0
     - 0 router violations, also after the ECO; sign-off DRC: every rule passes
     - 58.1% of the core with the flow's buffers
     - 1,639 hold buffers
   * - r6b
     - r6's routed database, flow of 5ae7c83 (two ECO rounds)
     - chip GDS, sign-off of every check but DRC and the RTL checks; slack passes
     - +0.028 (sign-off, slow corner)
     - 0
     - +0.038 (sign-off, fast corner)
     - 0
     - 0 router violations; DRC not run; LVS 27 of 27
     - not read
     - not read
   * - r7a
     - flow of the closure changes in a separate tree, RTL of 20d2d4a
     - chip GDS with one ECO clock pass; sign-off of slack, electrical,
       clocks, sdc, ir, grid and power
     - +0.054 (ECO's timing, slow corner); slack check passes
     - 0
     - +0.054 (ECO's timing, fast corner)
     - 5,584 with 768 bank-input buffers (not kept), 0 without
     - 0 router violations; DRC not run
     - not read
     - not read
   * - r7
     - ``make signoff`` of d443530 from a clean clone, RTL of 0a8c9b6
     - chip GDS, views, full sign-off (SIGNOFF FAIL, 24 checks pass), own checks
     - -0.126 (sign-off, slow corner, 11 endpoints); -0.315 before the ECO
     - -0.311 (sign-off, func, slow corner)
     - met (sign-off, every corner)
     - 0
     - 0 router violations, also after the ECO; sign-off DRC: 4 rules at the supply straps (Slt.c.TM1 2, Slt.c.TM2 8, TV2.a 50, TV2.b 339)
     - 952,613 um2 of standard cells; 52.57% of the core for netlist cells and macros
     - 42,649 synthesized; 1,801 hold buffers
   * - r7b
     - r7's flow with the tie-cell move and ECO sizing, separate tree, 4 threads
     - final database; no sign-off run (r7c carries the same changes)
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - 848 tie cells moved
   * - r7c
     - ``make signoff`` of 9518ffb from a clean clone
     - chip GDS, full sign-off (SIGNOFF FAIL, 24 checks pass; electrical 29
       of 37, slack 73 of 75, LVS 27 of 27)
     - -0.334 (sign-off, slow corner, 2 endpoints, read response)
     - -0.475 (sign-off, func, slow corner)
     - +0.052 (ECO's timing, fast corner)
     - 0
     - sign-off DRC: the same 4 strap rules as r7
     - not read
     - 79 clk leaves moved by the balance
   * - r7d
     - the ECO stage of 222f261 (drivers sized or buffered on the
       extraction, correlated estimates, a last electrical step) on r7c's
       routed database, old RTL
     - ECO's routed result; no sign-off run
     - -0.021 (ECO's timing, slow corner, 1 endpoint)
     - not read
     - +0.051 (ECO's timing, fast corner)
     - 0
     - not run
     - not read
     - 12 drivers buffered, 2 sized in round 1; no core slew or
       capacitance pin over at the slow corner after round 3 (r7c: 5 and 2)
   * - r8
     - ``make signoff`` of 8b70740 from a clean clone (RTL of bc13724)
     - detailed route, stopped by hand in its 18th iteration (761
       violations; 256 after the 15th, 209 of them over bank 7)
     - -0.554 (global route, flow's estimates)
     - not read
     - +0.021 (global route, flow's estimates)
     - 0, with no derate on Metal4 to TopMetal2 (6,399 with 15%)
     - not run
     - not read
     - 12 far-sink clock buffers; ``nclk`` test input at 3.602 ns against
       a ``clk`` median of 3.629 ns
   * - r9
     - ``make signoff`` of cb02a1f from a clean clone (RTL of bc13724)
     - global route, stopped with overflow
     - -3.332 (clock tree, flow's estimates)
     - not read
     - -3.170 (clock tree, flow's estimates)
     - 6,654 (6,199 on TopMetal2), with 8% derate on Metal4 to TopMetal2
     - not run
     - not read
     - 11 far-sink clock buffers; its clock-tree database routed with no
       overflow and no violation with signals off TopMetal2 (31449b8)
   * - r10
     - ``make signoff`` of 4946b17 from a clean clone (RTL of 0a9c383)
     - clock tree, stopped at the ``nclk`` test input (fixed in 74230ef,
       then passed on the same placement); global route after the fix
     - not read
     - not read
     - not read
     - 0, after 11 extra iterations (signals off TopMetal2)
     - not run
     - not read
     - ``nclk`` registers at 3.612 ns against a ``clk`` median of 3.615 ns
   * - r11
     - ``make signoff`` of e4bbd48 from a clean clone (RTL of 0a9c383)
     - detailed route, stopped before its first iteration (DRT-0155, 57
       signal nets with TopMetal2 guides; fixed in 13aebc2)
     - -1.080 (global route, flow's estimates)
     - not read
     - -0.208 (global route, flow's estimates)
     - 0, after 11 extra iterations
     - not run
     - not read
     - placement and clock tree the same as r10's (database checksums)
   * - r12
     - ``make signoff`` of 13aebc2 from a clean clone (RTL of 0a9c383)
     - detailed route, stopped by hand in its 37th iteration (296
       violations since the 27th, on three nets routed over the east pad
       ring; fixed in 2462512)
     - -1.080 (global route, flow's estimates)
     - not read
     - -0.208 (global route, flow's estimates)
     - 0, after 11 extra iterations
     - 296 (detailed route)
     - not read
     - placement and clock tree the same as r10's (database checksums)
   * - r13
     - ``make signoff`` of 3ad9875 from a clean clone (RTL of 0a9c383),
       sign-off step with the pending list of af37c44
     - sign-off: SIGNOFF FAIL, 27 checks passed, crossings failed (14 of
       18); every own check run (``runs/r13_closure.rst``)
     - +0.071 (sign-off, slow corner; -0.833 at the ECO's input)
     - 0
     - +0.039 (sign-off, fast corner)
     - 0, after 11 extra iterations
     - 0 (sign-off, 863 rules and density)
     - 957,936 (cells, sign-off)
     - 42,924 synthesized; layout picture ``route_r13.png``
   * - r14
     - ``make signoff`` of a29334b from a clean clone (RTL of 0a9c383)
     - sign-off: SIGNOFF PASS, 28 checks passed; own checks run by hand on
       its final database, all passed (``runs/r13_closure.rst``)
     - +0.058 (sign-off, slow corner; -0.993 at the ECO's input)
     - 0
     - +0.051 (sign-off, fast corner)
     - 0, after 12 extra iterations
     - 0 (sign-off)
     - 961,013 (cells, sign-off)
     - 42,924 synthesized; release 1.0; layout picture ``route_r14.png``
   * - r14 again
     - flow of a5730d6 (release 1.0's flow inputs), to detailed route
     - ECO input timed (``runs/r15_flow_closure.rst``)
     - -0.930 (global route, both corners); -0.993 at the ECO's input
     - -4.153 (ECO input)
     - -0.168 (global route, fast); -0.199 at the ECO's input (slow)
     - 0
     - 0 (detailed route); one antenna pin left
     - not read
     - figures equal to r14's
   * - r15
     - worktree of 8f2f2a3 (collar registers kept) with the first repair
       after the global-route antenna repair, to detailed route
     - ECO input timed in every mode
     - -0.687 at the ECO's input (``host_ad_out``)
     - -2.790 (ECO input)
     - +0.005 (ECO input, fast)
     - 0
     - 0 (detailed route), no antenna pin left
     - 2,422,641 (placement)
     - 29 slew, 17 capacitance, 9 fanout core pins at the ECO's input
   * - r16
     - flow of 2441dc9 and f58bc40 (correlated wire capacitance, antenna
       buffers), from synthesis, to detailed route
     - ECO input timed in every mode
     - -0.885 (global route, slow); -0.993 at the ECO's input
       (``host_ad_out``)
     - -8.777 (ECO input)
     - +0.048 (ECO input, fast)
     - 0
     - 2 (spacing on TopMetal1 after the antenna step's reroute)
     - 2,418,630 (placement)
     - 0 slew, 1 capacitance, 9 fanout core pins at the ECO's input
   * - r17
     - flow of ef01091 (second timing repair at global route, antenna step
       below the top metals), from r16's tree database, to detailed route,
       then two ECO rounds
     - ECO input timed in every mode; ECO rounds 1 and 2, stopped in round
       3 at the end of the session
     - -0.001 (global route, slow, outside the NAND paths); -0.151 at the
       ECO's input; -0.190 after two ECO rounds (NAND read capture)
     - -0.438 (ECO input)
     - +0.017 (ECO input, fast); +0.062 after two rounds
     - 0
     - 0 (detailed route), no antenna pin left
     - as r16 (placement)
     - 0 slew, 1 capacitance, 14 fanout core pins at the ECO's input;
       layout picture ``route_r17.png`` (routed, before the ECO)
   * - r18a
     - tree stage of r17's flow with a delay cell on each NAND read capture
       clock pin, on r16's placement
     - tree (``runs/r18_read_capture.rst``)
     - -0.68 (read capture, after the tree, slow corner alone)
     - not read
     - not read
     - not run
     - not run
     - as r16 (placement)
     - dropped: the capture registers are the last clk sinks
   * - r18b
     - flow of f317435 (own buffer for the read strobe gate) on r16's
       placement, to global route
     - global route
     - -0.47 (read capture, global route, slow corner alone)
     - not read
     - not read
     - 0
     - not run
     - as r16 (placement)
     - dropped: read strobe 0.05 ns earlier only
   * - r18c
     - flow of 3be4bb4 (nclk mux beside the OR gate) on r16's placement, to
       global route
     - global route
     - -0.12 (read capture); -0.51 (``capture[0][245]``, a global-route
       detour), global route, slow corner alone
     - not read
     - +0.10 (global route, fast corner alone)
     - 0
     - not run
     - as r16 (placement)
     - read strobe 0.63 ns earlier after the tree
   * - r19
     - ``make signoff`` of 9c64ea3 from a clean clone (release 1.1
       candidate)
     - ECO round 1, where ``make signoff`` exited with status 2
       (``repair_antennas`` segmentation fault; ``runs/r19_release_1_1.rst``)
     - -0.321 at the ECO's input (bank read capture after a global-route
       detour); NAND read capture +0.63
     - -0.572 (ECO input)
     - +0.023 (ECO input, fast, every mode)
     - 0
     - 0 (detailed route), no antenna pin left
     - as r16 (placement)
     - 0 slew, 0 capacitance, 0 fanout core pins at the ECO's input
   * - r20
     - flow of d3a2466 (capture registers clocked earlier) with the ECO of
       b2a6367, from r16's placement
     - ECO input timed in every mode; ECO stopped in its first reroute on
       a clock pin over its antenna ratio (``runs/r19_release_1_1.rst``)
     - +0.026 at the ECO's input; NAND read capture +0.31
     - 0.000 (ECO input)
     - +0.059 (ECO input, fast, every mode)
     - 0
     - 0 (detailed route), no antenna pin left
     - as r16 (placement)
     - 9 slew, 1 capacitance, 0 fanout core pins at the ECO's input (one
       net); clk skew 0.722 ns before the ECO; layout picture
       ``route_r20.png`` (routed, before the ECO)
   * - r21
     - ``make signoff`` of ac439a4 from a clean clone (release 1.1
       candidate); continued in the same clone at 13d10fc after it stopped
     - views, where ``make signoff`` exited with status 2 (model check log
       built by the wrong make rule); continued to the full sign-off and own
       checks, SIGNOFF FAIL with 27 passed and crossings 15 of 18
       (``runs/r21_release_1_1.rst``)
     - +0.026 at the ECO's input; +0.054 at sign-off
     - 0.000 (ECO input and sign-off)
     - +0.059 (ECO input and sign-off, fast, every mode)
     - 0
     - 0 (detailed route and every ECO reroute); sign-off DRC no marker
     - 971,479 (standard cells)
     - 9 slew, 1 capacitance, 0 fanout core pins at the ECO's input (one
       net); every own check passed; layout picture ``route_r21.png``
   * - r22a
     - r21's tree with the global route stage sizing up drivers left over
       their limit (trial, not on main), 4 threads
     - ECO round 2, stopped by a segmentation fault of OpenROAD's setup
       repair
     - -0.039 at the ECO's input
     - not read
     - +0.050 (ECO input, fast)
     - 0
     - 0 (detailed route)
     - as r21
     - 0 slew, 2 capacitance (0.30 of 0.30 pF), 0 fanout core pins at the
       ECO's input
   * - r22b
     - r21's tree with the global route stage sizing up drivers over their
       limit or within its 25% repair margin (commit of this row), 4
       threads
     - ECO ended (setup +0.100, hold +0.054); clock report at the slow
       corner 7 of 7 (clk skew 0.598 ns, insertion 3.066 ns)
     - +0.100 at the ECO's input
     - 0.000 (ECO input)
     - +0.054 (ECO input, fast, every mode)
     - 0
     - 0 (detailed route), no antenna pin left
     - as r21
     - 0 slew, 0 capacitance, 0 fanout core pins at the ECO's input
   * - r23
     - ``make signoff`` of 4072076 from a clean clone (release 1.1)
     - full sign-off and own checks, ``make signoff`` exit 0 at 22:11:57 UTC:
       SIGNOFF PASS with 29 checks, every own check passed
       (``runs/r23_release_1_1.rst``)
     - +0.100 at the ECO's input and at sign-off
     - 0.000 (ECO input and sign-off)
     - +0.054 (ECO input and sign-off, fast, every mode)
     - 0
     - 0 (detailed route and every ECO reroute); sign-off DRC no marker
     - 971,760 (standard cells)
     - 0 slew, 0 capacitance, 0 fanout core pins at the ECO's input; every
       own check passed; layout picture ``route_r23.png``

   * - r24
     - release 1.2's ECO (scripts of commits 6a14068, then 4089282 to
       84d8424, patched RTL as in ``eco/rtl.patch``) on a copy of r23's
       build
     - ECO stage: edit, route and two repair rounds; the second round's
       setup repair stopped with a segmentation fault in the global router
       (``runs/r24_release_1_2_trial.rst``)
     - -0.358 after the first repair round (-1.330 after the edit); +0.100
       in the first passes without the copied cones
     - not read
     - +0.053 (fast, every mode)
     - 0
     - 0 (detailed route of the edit and of repair round 1)
     - not read
     - 9 new registers, 680 copied gates, 17 reset buffers, 407 cells
       swept; chains of 959 and 960 registers
   * - r25
     - release 1.2 from synthesis: patched RTL of 5c64037, constraints of
       5400b1a, flow of ed2fa01, in a worktree of 36e48b2
     - final database, chip GDS, sign-off and own checks (development run,
       not a clean ``make signoff``; ``runs/r25_release_1_2.rst``)
     - +0.079 at sign-off (``jtag_tdo`` -3.655, pending)
     - -3.655 (``jtag_tdo`` alone in func)
     - +0.058 (fast, every mode)
     - 0
     - 0 (detailed route and the ECO's reroutes)
     - 977,671 (standard cells)
     - two clock buffers without load removed in the tree stage; chains
       of 960 and 959 registers, 3 lockup latches; layout picture
       ``route_r25.png``
   * - r26
     - ``make signoff`` of 06c956e from a clean clone (release 1.2, patched
       RTL of ``eco/rtl.patch``)
     - full sign-off and own checks: SIGNOFF OPEN with 28 checks passed,
       slack open on ``jtag_tdo`` alone; own checks passed but for the clock
       report's every-sink skew (``runs/r26_release_1_2.rst``)
     - +0.079 at sign-off (``jtag_tdo`` -3.655, pending)
     - -3.655 (``jtag_tdo`` alone)
     - +0.058 (fast, every mode)
     - 0
     - 0 (detailed route and the ECO's reroutes); sign-off DRC 0
     - 977,671 (standard cells)
     - final database and netlist equal to r25's (same SHA-1); layout
       picture ``route_r25.png``, equal to this run's
   * - r27
     - ``make signoff`` of 68ce207 from a clean clone (release 1.2, read
       capture registers beside their pads, ``fall_phase`` one tree level
       up), then of 738473f in the same clone
     - ECO: the second setup round stopped with a segmentation fault in
       OpenROAD's repair, twice; no final database
       (``runs/r27_release_1_2.rst``)
     - -4.175 at global route (``jtag_tdo``)
     - not read
     - -0.281 at global route, before the ECO
     - 0
     - 0 (detailed route)
     - not read
     - flow taken back to r26's at 62c93d5; skew over every sink 0.648 ns at
       global route
   * - r28
     - ``make signoff`` of 37f57f5 from a clean clone (release 1.2, r26's
       flow)
     - full sign-off and own checks: SIGNOFF OPEN with 28 checks passed,
       slack open on ``jtag_tdo`` alone; own checks passed but for the clock
       report's every-sink skew (``runs/r28_release_1_2.rst``)
     - +0.079 at sign-off (``jtag_tdo`` -3.655, pending)
     - -3.655 (``jtag_tdo`` alone)
     - +0.058 (fast, every mode)
     - 0
     - 0 (detailed route and the ECO's reroutes); sign-off DRC 0
     - 977,671 (standard cells)
     - final database and netlist equal to r25's and r26's (same SHA-1)
   * - r29
     - ECO script of 1a7300f by hand on r26's routed database, 6 threads
       (read capture registers moved beside their pads, their clock
       buffer taken up the tree)
     - second ECO clock pass, then stopped (``runs/r29_release_1_2_eco_trial.rst``)
     - not read
     - not read
     - not read
     - 0
     - 0 (each ECO reroute read)
     - not read
     - skew over every sink 0.865 ns after the first clock pass, 0.895 ns
       after the second; read capture setup -5.28 ns before the repair
       rounds; flow taken back to r26's at 7894ca8; layout picture
       ``route_r29.png``

Runs r1 and r2 are recorded under "Floorplan at global route", r2b under
"Setup repair at placement", r3 under "Lookup pipeline at placement", and r4
and r5 under "Clock tree and routing" and "First full sign-off, run r5", r6
and r6b under "Correlated repair and ECO, run r6", r7a, r7, r7b and r7c under
"Closure run r7 and the runs around it", r7d, r8, r9 and r10 under "Closure run r8", r11 to r14 under "Closure runs r11 to r14", r14 again, r15 to r17 in
``runs/r15_flow_closure.rst``, r18a to r18c in ``runs/r18_read_capture.rst``, r19 and r20 in
``runs/r19_release_1_1.rst``, r21, r22a and r22b in ``runs/r21_release_1_1.rst``, r23 in ``runs/r23_release_1_1.rst``, r24 in ``runs/r24_release_1_2_trial.rst``, r25 in ``runs/r25_release_1_2.rst``, r26 in ``runs/r26_release_1_2.rst``, r27 in ``runs/r27_release_1_2.rst``, r28 in ``runs/r28_release_1_2.rst``, and r29 in ``runs/r29_release_1_2_eco_trial.rst``. The r5 row's +0.57 ns came
from placement estimates: that script extracted the wires but never read the
SPEF back.
