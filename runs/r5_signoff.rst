=============================
First full sign-off, run r5
=============================

``signoff run signoff/archerfish.toml -j 8 --record`` (SIGNOFF FAIL, 24
checks passed, runs/signoff.csv written) ran on the routed
database of run r5 (flow of commit be28968, RTL of 20d2d4a, constraints with
the mean-arrival port references that f21973f removed), with the chip GDS
carrying the seal ring and fill (``make chip-gds``), in every mode at the slow,
typical and fast corners. The ECO round was not in it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed
   * - lock, design, size, structure, placement, equiv, rtl, coverage,
       bench, gatesim, mutants, antenna, crossings, parasitics, corners,
       grid, lvs, constrained, exceptions, routing, power, macros, ir, goals
     - pass
     - gatesim passed every run, the MBIST run through the TAP among them,
       on the synthesized and the final netlist from three random starts and
       all ones; LVS 27 of 27; IR drop 0.77% at 1.25 times the MBIST power
       (163.7 mW)
   * - electrical
     - 1 of 37
     - the pads' bond pins against their own Liberty limits (10 pF board
       load over 2.2 pF), and the fanout of the tck root buffer (16 over 8)
   * - slack
     - 53 of 75
     - func setup at the slow corner -1.42 ns (484 endpoints, the write-back
       line register's select), hold at the SRAM inputs at every corner
       (-0.07 ns at the fast corner), a recovery path of -0.08 ns, and in
       shift and capture the NAND read capture (-5.79 ns) and hold on
       crossings between the tester's clocks (-0.91 ns)
   * - clocks
     - 60 of 62
     - port registers of ``nand_dq`` 0.64 ns from the mean clk arrival
       (0.5 ns allowed), in func and mbist
   * - sdc
     - 33 of 41
     - every host, ring and JTAG budget read against the clock pin was off
       by the mean clock latency; the NAND input minimum, pending since r3
   * - drc
     - 3 of 13
     - TM2.bR at 39 places (signal beside strap), fill below 25% in 800 um
       windows on Metal1 to Metal5 (20), Metal2 global density under 35%,
       and fill spacing (12); the run took 149 minutes, most of it in one
       deck

.. code-block:: text

   FAIL  slack        53 of 75 items passed, 1821 s
           fail setup/func/slow_1p08V_125C: -1.4234 ns (at least 0), u_core.u_store.slot_stage[0]$_DFF_PN0_/Q to u_core.u_store.wb_line[1][211]$_DFFE_PP_/D; 484 of 17074 endpoints miss, by 132.9 ns in all
           fail hold/func/fast_1p32V_m40C: -0.068462 ns (at least 0), u_core.u_store.bmask_q[0][199]$_DFF_P_/Q to u_core.u_store.g_bank[3].u_bank.u_macro/A_BM[7]; 48 of 17004 endpoints miss, by 1.504 ns in all
   FAIL  clocks       60 of 62 items passed, 2691 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.63931 ns (at most 0.5), u_core.u_nand.read_byte[7]$_DFFE_NP_/CLK at 3.172, mean 2.532; 8 of 8 port registers over
   PASS  gatesim      14 of 14 items passed, 4041 s

Causes and next steps
=====================

The func setup miss is the select of the two 512-bit write-back line
registers: one flop fans out through buffer trees to 1,024 registers in the
channels, and the last gate drives 249 fF with a 2.3 ns edge. The project's
own timing with the platform's extraction rules had read +0.57 ns there, so
the flow repairs against parasitics that are about 2 ns too kind on this path.
The select is to be registered at each half of the line, which is an RTL
change with this report as its reason.

The port budgets follow the clock pin on a chip with pads, so the mean-arrival
reference pins that r5 used moved every budget by the tree's latency; the
constraints are back to plain clocks (f21973f), and signoff --early on the
placed database then leaves only the pending NAND minimum.

Shift and capture time every path, the functional data pins among them,
against one 25 MHz tester clock, so the NAND read capture and the crossings
between the domains fail there although a shifting register takes its scan
input. They need exceptions of their own with a written reason.

The hold misses at the SRAM inputs, the TopMetal2 spacing beside the straps
and the fill windows below their density are the layout's open items, with
the ECO stage that repairs hold on the routed database.
