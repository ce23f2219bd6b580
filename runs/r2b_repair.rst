=========================
Setup repair at placement
=========================

Run r2b asked how much of r2's placed setup miss a repair recovers, to tell
structure from buffering. It read r2's placed database with the func
constraints of commit f326b2e (which time the NAND read byte at its real
window), placement parasitics and the slow corner, and ran repair_timing on 8
threads.

.. code-block:: text

   wns max -12.73
   [INFO RSZ-0094] Found 3650 endpoints with setup violations.
        310* |      17 |     246 |       70 |      0 |     0 |    +0.1% |   -6.214 |    -1556.4 |   -11031.1 |   3650 | u_core.u_ctrl.u_wcb.data_q\[0\]\[

Upsizing and buffering took the worst slack from -12.73 ns to -6.21 ns within
the first moves, and then only the total improved. The run was stopped at move
310 because it was no longer converging. The remaining worst paths all start
at the request FIFO's read pointer and end in the write-combining data, the
dirty bitmaps and the bank registers, so the fix is in the RTL: a registered
FIFO head and a shorter lookup cycle, which the read-hit budget can afford
(a hit answers 4 clk after the head is seen, and 9 still meets 8 hclk).
