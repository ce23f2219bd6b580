=======================
Clock tree and routing
=======================

Run r4 built the first clock trees on the RTL of commit 20d2d4a (core ready
crossed from its own register), with the post-tree repair of the flow at the
slow and fast corners together. Three trees were built from the same placement
and judged with placement parasitics, before any global route.

First tree
==========

The tree builder got every clock net by name, with 100 um between buffers, and
left the net from the clk pad to the root buffers at the core centre
unbuffered. After repair the flow read WNS -4.38 ns and TNS -152.8 ns, with the
worst endpoint at the NAND data pins, and 144 hold buffers, still 1.50 ns short
at the nclk pin registers.

.. code-block:: text

   tns max -7327.64
   wns max -5.63
   [INFO RSZ-0032] Inserted 144 hold buffers.
   tns max -152.77
   wns max -4.38
   worst slack min -1.50

The NAND data figure is an artefact of the flow's session, which holds both
corners: OpenSTA then takes the forwarded strobe's pad delay from the fast
corner (1.84 ns, where report_dcalc gives 4.55 ns at the slow corner). Timed
with the slow corner alone, as sign-off times it, the same database gives:

.. list-table::
   :header-rows: 1

   * - Group (func, slow corner only)
     - Worst slack (ns)
     - Endpoint
   * - nclk_we
     - +2.02
     - nand_dq[7]
   * - clk
     - -1.39
     - u_nand.read_byte[7], the read capture 3.5 clk after the strobe
   * - hclk
     - -0.38
     - u_host_cdc.queue_entry, from host_adv_n
   * - recovery
     - -1.61
     - u_clkrst.fall_phase, half a cycle from the reset synchronizer
   * - max delay
     - -7.71
     - scan in from host_ad to a chain head, bounded as a crossing

The last one is a path that only test mode uses; func and mbist now bound the
scan-in paths from host_ad at the tester period.

The project's clock report on this tree read a clk insertion delay of 5.02 ns
at the slow corner and 2.34 ns of skew. The macros had a tree of their own,
1.3 to 1.7 ns shallower than the registers', and 22 buffers stood between the
root and a register, most of them single-fanout repeaters every 100 um.

Second tree and macro clocks
============================

With 250 um between buffers, a buf_16 beside the clk pad driving the trunk,
and the strobe inverters sized to inv_8, the clk sinks spread from 2.20 to
4.06 ns. Taking the macro clock pins off the nets before the tree and hanging
each macro on a buffer of its own, driven from the parent of the nearest
register leaf, brought the rising-edge spread of clk from 1.29 to 0.47 ns and
that of rclk from 0.93 to 0.44 ns:

.. list-table::
   :header-rows: 1

   * - Clock (func, slow, placement RC)
     - Second tree (ns)
     - Macros on the register tree (ns)
   * - clk sinks
     - 2.20 to 4.06
     - 3.36 to 4.36
   * - clk spread of rising-edge sinks
     - 1.29
     - 0.47
   * - rclk
     - 0.97 to 2.33
     - 1.33 to 2.18
   * - hclk
     - 2.60 to 3.75
     - 2.60 to 3.75

The latest clk sinks are the falling-edge registers, which the pad's slower
falling edge and their own inverter put about 0.5 ns behind the rising ones,
and the trunk is estimated here with the lower layers' resistance, which
overstates it on TopMetal1 and TopMetal2. hclk is still spread by 1.15 ns,
between the host pads and its reset synchronizer; it is not mended yet.

Global route with the tree on the top metals
============================================

With the second tree, global route kept every clock net above the leaves on
TopMetal1 and TopMetal2 and did not converge: it ran repeated rounds of 30
extra iterations, and dropped the non-default rule of the trunk and two tree
nets to relieve those layers. The run was stopped. Only the clk trunk now stays
marked as a clock at global route, and the tree's nets route as signals.

Run r5: global route
====================

Run r5 (commit 345d41c) placed the core sized for the scanned netlist (2086.56
um, 52.5%), built the tree with the macros on register leaves and only the
trunk marked as a clock, and routed globally. The first attempt still did not
converge: the builder's default wide rule on the upper tree nets claimed up to
300 tracks of a gcell, and signals detoured through the pad ring, where there
is no capacity.

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:clknet_2_1_1_core_clk_regs
       comment: capacity:23 usage:300 overflow:277

Without the wide rule (-apply_ndr none) global route converged with no
overflow, and the flow's repair at global route inserted 249 buffers for slew
and capacitance, 28 for setup and 115 hold buffers.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          353652        109659           31.01%             0 /  0 /  0
   Metal3          660748        179806           27.21%             0 /  0 /  0
   Metal4          863052        184675           21.40%             0 /  0 /  0
   Metal5         1360665        193370           14.21%             0 /  0 /  0
   TopMetal1       188216         14172            7.53%             0 /  0 /  0
   TopMetal2        99978          4572            4.57%             0 /  0 /  0

Timed one corner at a time with placement parasitics, func had two misses at
the slow corner, the NAND read capture (-1.54 ns) and a host input path into
the read data register (-0.18 ns), and none at the fast corner. Detailed
routing started from this database.

Run r5: detailed route
======================

Detailed routing converged to no violation in its 12th pass, and three rounds
of antenna repair took the diode count from 191 violating nets to none, each
followed by a detailed route of the changed nets; the stage took 30 minutes on
8 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21057.
   [INFO DRT-0199]   Number of violations = 5730.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 191 antenna violations.
   [INFO GRT-0012] Found 29 antenna violations.
   [INFO GRT-0012] Found 4 antenna violations.
   [INFO ANT-0002] Found 0 net violations.

With parasitics extracted from the routed wires (the platform's rules, one
corner loaded at a time), setup in func met at the slow corner, and hold at
the fast corner did not:

.. list-table::
   :header-rows: 1

   * - Check (func)
     - Placement RC, r5 global route (ns)
     - Extracted, r5 routed (ns)
   * - setup clk, worst
     - -1.54 (NAND read capture)
     - +0.57 (bank capture register)
   * - setup NAND read capture
     - -1.54
     - +1.12
   * - setup nclk_we (NAND outputs)
     - +1.65
     - +1.37
   * - setup hclk
     - -0.18
     - +3.45
   * - hold, fast corner
     - 0.00, none failing
     - -0.32 at bank 2 A_BM[9], TNS -157.6

Placement estimates give every clock net the lower layers' resistance, so the
trunk on the top metals and the strobe paths read about 2.5 ns slower there
than routed. A useful-skew change for the read capture, drafted from the
global-route figure, was dropped before it ran. The hold misses at the SRAM
inputs are left to the ECO stage, which repairs on the extracted parasitics.

ECO on the routed database
==========================

The ECO stage (flow/eco.tcl) repaired hold on the extracted parasitics of the
routed r5 database. Its first round routed again only the nets of new and
moved cells and stopped in the detailed router on wires that the repair had
left non-orthogonal on other nets:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(319.92, 766.5) end=(320.64, 804.3), layer Metal2 on net net9714

The second round dropped the wires of every signal net and routed them again
from fresh guides: no routing violation and, after four antenna rounds, no
antenna violation, in 38 minutes on 6 threads. Hold at the fast corner, timed
alone with extracted parasitics, improved but was not mended:

.. list-table::
   :header-rows: 1

   * - Hold in func, fast corner
     - r5 routed
     - after the ECO
   * - worst slack
     - -0.32 ns (bank 2 A_BM[9])
     - -0.32 ns (bank 2 A_DIN[10])
   * - TNS
     - -157.6 ns
     - -70.5 ns

The repair found 1,712 endpoints under the hold margin in its session, which
holds both corners, and inserted no buffer at all ("Unable to repair all hold
checks within margin"); the change in TNS comes from the new routes alone. In
that session the forwarded NAND strobes show setup misses that do not exist,
which is the likely reason that every hold move was refused; the next round
is to repair with -allow_setup_violations and to judge setup afterwards one
corner at a time. Setup at the slow corner was unchanged (clk +0.57 ns). The final stage still takes the routed database
without the ECO, and the sign-off below ran on it.
