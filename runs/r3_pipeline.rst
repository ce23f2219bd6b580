===========================
Lookup pipeline at placement
===========================

Run r3 placed the RTL of commit 0e67c34 (synthesis, floorplan and placement of
the project's flow on 8 threads) and then ran a setup repair on the placed
database at the slow corner, with scan flops in, 5% derate, 3% uncertainty and
ideal clocks, as r2b did.

r2 and r2b had shown that the clk miss was structural: the request FIFO's read
pointer fanned out into the storage mux, the directory compare and the hit
decision, and ended at the bank registers up to 2 mm away. Four changes went
into the RTL:

* the FIFO head is a register loaded from the storage, reloaded in the pop
  cycle, so the lookup starts from a flop;
* every bank operation is registered beside the lookup and copied to the
  registers at the eight banks a cycle later, so the long wires have their own
  cycle and the order of bank operations is unchanged;
* the write-back byte leaves a shifting line register through its own flop, in
  place of a 1024-to-8 mux;
* the MBIST collars compare the capture register at each macro's pins a cycle
  later; the compare straight on A_DOUT was the worst path once the others were
  gone (-2.2 ns in an intermediate placement).

A read hit now answers 6 clk after the head entry is seen (4 before), 9 at most
behind a stalled write, which still gives the first beat by hclk edge 8
((9 + 2) x 8.474 ns = 93.2 ns, under 100 ns). The bench measured 7 hclk at worst
in the workload.

.. code-block:: text

   wns max -6.72
   tns max -5671.86
   [INFO RSZ-0094] Found 2294 endpoints with setup violations.
   wns max -4.05
   tns max -49.09

.. list-table::
   :header-rows: 1

   * - Group, worst slack after repair (ns)
     - r2b (RTL of 01:20)
     - r3 (0e67c34)
   * - clk
     - -6.21 (repair stopped)
     - -0.116
   * - hclk
     - not read
     - +0.017
   * - nclk_we
     - not read
     - -4.05
   * - rclk, tck
     - met
     - met
   * - Synthesized cells, flops
     - 42,862, 7,199
     - 42,475, 7,446

The clk figure meets the plan's bar for this stage (within 5% of the period,
-0.42 ns). The worst clk path left is the head register's reload loop
(head_entry to head_entry). The -4.05 ns on nclk_we are the NAND output pads
timed against the forwarded write strobe with ideal clocks, before the clock
tree exists and before the strobe's own path through its gate, inverter and pad
is propagated; they were not analysed further in this run and stay open until
the tree is built. The recovery path from rst_n to the flops' resets appears in
the flow's constraints only, which leave test_mode free for the reset bypass;
sign-off modes fix test_mode. Not run: clock tree, hold, routing.

.. image:: place_r3.png
