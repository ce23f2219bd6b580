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
     - commit 345d41c
     - global route
     - -1.54 (slow corner alone, NAND read capture)
     - -65.0 after the tree (flow, both corners)
     - +0.00 at the fast corner alone (0 failing)
     - 0
     - not run
     - 2,286,166 synthesized at 52.5%
     - 33,219 without ties and buffers, 7,447 flops

Runs r1 and r2 are recorded under "Floorplan at global route", r2b under
"Setup repair at placement", r3 under "Lookup pipeline at placement", and r4
and r5 under "Clock tree, first runs".
