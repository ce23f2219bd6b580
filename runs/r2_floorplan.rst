=========================
Floorplan at global route
=========================

Runs r1 and r2 judged the floorplan of the plan (north block of banks 0 to 3
turned in face-to-face pairs, east block of banks 4 to 7 unturned, map and free
list in the south) at global route, on 8 threads. The core side is 2056.32 um
(68 steps of 30.24 um) and the die 2782.08 um, set by the core-size script from
the synthesized cells (615,394 um2 with ties, buffers removed) and the eleven
macros (1,597,291 um2) at 52.3%.

r1 left the north-east corner, between the two bank blocks and the core edge,
open. The placer filled it with about 9,000 store cells, whose wires to the
merge logic then crossed bank 3 on Metal5. The router's last lines:

.. code-block:: text

   Metal4          835581        206077           24.66%             0 /  1 /  8
   Metal5         1317886        247447           18.78%             1 /  0 / 15
   Total          3413189        810149           23.74%             1 /  3 / 26
   [INFO GRT-0018] Total wirelength: 7079817 um

r2 put a soft placement blockage over that corner, so the store logic stays in
the inside corner of the two blocks where its line bus ends:

.. code-block:: text

   Metal3          638668        189047           29.60%             1 /  0 /  3
   Metal5         1317886        206495           15.67%             0 /  0 /  0
   Total          3413189        693016           20.30%             1 /  0 /  3
   [INFO GRT-0018] Total wirelength: 6116630 um

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - Total overflow
     - 26
     - 3
   * - Wire length (m)
     - 7.08
     - 6.12
   * - Metal5 usage
     - 18.8%
     - 15.7%

The three overflows left on Metal3 were not traced to a cause. The Metal5
congestion map of r2 and its placed layout are kept beside this record.

.. image:: groute_metal5_r2.png

.. image:: place_r2.png

Placed timing of r2 at the slow corner, before any setup repair, is far from
the period: clk -12.73 ns, the clock crossings -8.44 ns, hclk -4.01 ns, with
nclk, rclk and tck met. The worst clk path starts at the request FIFO's read
pointer (fanout 93 into the storage mux), runs through the directory compare
and the hit decision, and ends at the bank address registers up to 2 mm away.
Scan was in (eight chains of 889 to 890 flops, three lockup latches). Not run in
r1 or r2: clock tree, hold, detailed routing, DRC.
