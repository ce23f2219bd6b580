Flow closure ahead of the ECO: r14 again and run r15
=====================================================

Release 1.0 (commit a29334b, run r14) met every target only after the ECO
had mended about 1 ns of setup: at the ECO's input, on sign-off's
extraction, run r14 read -0.993 ns at the slow corner (27 endpoints, the
read response register ``rsp_data[31]`` worst), hold -0.199 ns at the slow
corner on bank 3's byte-mask inputs, and 6 slew, 9 capacitance and 42
fanout pins over their limits. This record sorts the worst paths of each
stage by cause, gives the fix for each class, and compares run r15 with
r14 stage by stage.

The worst 50 setup paths at the slow corner and the worst 25 hold paths at
the fast corner of each stage were listed by ``scripts/path_causes.tcl``
(``make -f flow/flow.mk paths PATHS_STAGE=...``), with the flow's constraints
and parasitics of that stage (placement estimates, then global routing
estimates), one line a path: slack, cells on the path, the largest fanout on
it, its longest net, the distance from start to end, and the clock arrival at
both registers.

Paths by cause in r14
---------------------

r14's stages were run again from a5730d6, whose flow inputs equal
a29334b's, with the same thread count. Placement, tree and global route gave
r14's figures again (global route -0.930 ns setup with both corners loaded,
-0.168 ns hold).

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - Stage
     - Worst paths
     - Slack (ns)
     - Cause
   * - placement (before any timing repair)
     - ``u_host_cdc.head_entry`` to the write-combining, directory and
       crossing registers; ``host_adv_n`` to ``host_ad_out``
     - -4.70
     - logic depth (28 to 31 cells) before repair; the host inputs cross
       the chip (2,490 um from pad to register)
   * - after the tree and its repair
     - ``host_ce_n`` to ``host_ad_out``, ``push_data`` and the crossing
       queue (50 paths)
     - -1.52
     - two hold buffers of 2.0 ns on the input path, inserted by the same
       repair for the test modes' 0 ns input minimum against 2.9 ns of
       ``hclk`` latency, on a path of 26 cells that runs 2,380 um from the
       pad
   * - global route, end of stage
     - ``nand_dq`` to ``read_byte``; ``head_entry`` to ``frame_busy``;
       ``valid`` to ``lpn`` in the directory
     - -0.396
     - ``read_byte`` lies 2,450 um from its pad (one net of 1,460 um);
       ``frame_busy`` and ``lpn`` are 27 to 47 cells deep within one cycle
   * - global route, hold at the fast corner
     - bank 6 and 7 data and address inputs from ``din_q`` and ``addr_q``
     - -0.168
     - the stage's antenna repair placed 580 diodes and 434 jumpers after
       its hold repair, which had reached +0.051 ns
   * - global route, fanout
     - 31 core pins over 8 loads
     - 
     - every one of them drives one of those diodes, which count as loads;
       the stage's buffer removal (19 buffers) can add to it, as in r13

Between global route and the ECO's input, r14's worst path changed from
the flow's slow corner figures to sign-off's extraction by about 0.9 ns
(global route met every path outside the NAND read capture, whose two-corner
figure is the known mixed-latency artifact of the flow's sessions; the ECO's
input read -0.993 ns at ``rsp_data[31]``). At the ECO's input, run again on
r14's routed database, the figures were r14's: -0.993 ns on 27 endpoints,
hold -0.199 ns at the slow corner on 14, and 6 slew, 9 capacitance and 41
fanout pins in the core.

Run r15
-------

Run r15 is the flow of commit 8f2f2a3 (the MBIST collars keep their own
registers, 164 flops more) with three changes to the repairs, run from a
worktree in its own build folder: no buffer removal and a setup margin of
0.1 ns in the repairs after the tree and at global route, and a repair of
the electrical limits, setup and hold after the global route stage's
antenna repair (``flow/global_route_repair.tcl``, first form). Its
global route ended with no overflow, and detailed routing with no violation
and no antenna violation.

At its ECO's input r15 read, on sign-off's extraction::

    eco timing of 5_route at the slow corner:
    worst slack max -0.687
    worst slack min 0.055
    setup and recovery endpoints over: 16
    pins over max slew core: 29
    pins over max fanout core: 9
    pins over max capacitance core: 17
    eco timing of 5_route at the fast corner:
    worst slack min 0.005

In the other modes (``flow/eco_timing_modes.tcl`` on the same extraction)
``mbist`` read as ``func``; ``shift`` and ``capture`` met setup by 1.292 ns
at the slow corner and read -0.009 ns of hold at the fast one. Hold met the
target; setup and the electrical limits did not.

Two causes were found in r15's database.

* The flow's wire estimate. For ``host_ce_n`` to ``host_ad_out[15]`` global
  route read +0.108 ns and the extraction -0.687 ns. The nets at the end of
  the path, which bring the response data across the chip, read 0.097 and
  0.128 pF at global route and 0.143 and 0.165 pF extracted. A fit of the
  extracted wire capacitance over the 18,097 routed nets longer than 50 um
  against their length on each layer gave, in fF/um at the slow corner:

  ========== =========== ======================== ========================
  Layer      Extracted   Global route (r15's fit)  Share of wire length
  ========== =========== ======================== ========================
  Metal2     0.160       0.227                    15.0%
  Metal3     0.189       0.224                    26.7%
  Metal4     0.209       0.203                    28.9%
  Metal5     0.196       0.103                    26.8%
  TopMetal1  0.161       0.110                     2.2%
  TopMetal2  0.126       0.080                     0.5%
  ========== =========== ======================== ========================

  The platform's Metal5 value (0.086 fF/um, 0.103 with the flow's scale of
  1.2) is half of the extraction, and Metal5 carries a quarter of the wire,
  most of it in long nets. Extracted over estimated wire capacitance had a
  median of 0.65 for nets under 20 fF and of 1.21 for nets over 200 fF.
  ``flow/rc.tcl`` now sets the extracted value of each layer, scaled by 0.786
  at the fast corner (0.88 against 1.12).

* Loads added after the last repair. The timing repair's load splitting
  left sg13g2_buf_1 drivers on 0.61 pF (slew 3.9 ns), and the five antenna
  rounds after detailed routing put 791 diodes on 370 nets, fifteen of them
  on ``u_core.bist_dout[54]`` (21 loads) and five on r14's
  ``din_q[1][127]``, where they did not cure the pin. The repair after the
  antenna repair now runs the electrical repair after the timing repair as
  well, and detailed routing keeps two diode rounds. A second antenna repair
  at global route with 30% of each ratio in hand, run in r16 and r17, found
  no violation there (detailed routing still found 120 and 125 pins), and was
  taken out again.

The antenna pin that r14 left to the ECO (``hold14631/A`` on
``din_q[1][127]``, 384 against 200 on Metal2) was traced in r14's routed
wires: the router made a 2 um jog on Metal3 near the driver, which left
205 um of Metal2 on the delay cell's input alone, and joined each diode on
Metal3 as well. Routing the net again, with new guides and with jumpers
asked for at 90% margin, gave the same result in two rounds and put a
second net over its ratio, so that form of the step was dropped.
``flow/detail_route_antenna.tcl`` now gives each pin still over its ratio a
sg13g2_buf_8 beside it, whose input has 6.6 times the gate area.
Run on r14's routed database, the step found the one pin, put the buffer
beside it, routed the two nets again and ended with no antenna violation
and no routing violation, in 454 s on 4 threads::

    antenna pins left after the repair rounds: 1 hold14631/A
    antenna: hold14631/A takes its input from antenna_buffer_0 beside it
    [INFO DRT-0199]   Number of violations = 0.
    antenna pins left after the buffers: 0

Run r16
-------

Run r16 is the flow of commit 2441dc9 with the antenna step of f58bc40, from
synthesis in its own build folder: the correlated wire capacitance, the
repair after the global-route antenna repair with the electrical repair on
both sides of the timing repair, no buffer removal, 0.1 ns setup margin,
two diode rounds after detailed routing and the buffer step after them.
Placement gave 8 chains of 958 and 959 registers (7,668 in all, 3 lockup
latches), and the floorplan check passed on it.

At the end of the global route stage r16 read no core pin over its slew,
capacitance or fanout limit (38 fanout, 13 capacitance and 7 slew pins, most
of them at the diodes, were repaired after the antenna repair). The host
response paths still read -0.885 ns on the flow's estimates, now close to
the extraction::

    host_ce_n -> u_core.u_host.host_ad_out[9]   -0.885 ns, 21 cells
      _44991_/Y (sg13g2_nand2_1)  0.135 pF  slew 1.256 ns
      _44992_/Y (sg13g2_nand2_2)  0.190 pF
      _44993_/Y (sg13g2_nand3_1)  0.050 pF  slew 0.775 ns

The path also carries three hold buffers (2.3 ns), which the repairs insert
for the test modes' 0 ns input minimum against about 1.9 ns of ``hclk``
insertion. A timing repair run once more on r16's final global routes met
the path (+0.415 ns) with eight resized cells and two buffers, whether or
not the NAND read capture paths, which read about 1 ns low in the flow's
two-corner sessions, were left out. The stage's repair had run before the
changed nets took their new routes, which ran longer than its estimate, so
the stage now repairs timing once more after them (a3b0498, run r17).

r16's detailed routing ended with no violation. Its antenna rounds found
120 and then 7 pins over their ratio, and the buffer step took the 6 left
to none, but the reroute of its nets ended with two spacing violations on
TopMetal1 between ``u_core.bist_dout[464]`` and a VSS strap, which 64
iterations did not clear; the step now keeps those nets below the top
metals (ef01091). At r16's ECO input, on sign-off's extraction::

    eco timing of 5_route at the slow corner:
    worst slack max -0.993
    worst slack min 0.220
    setup and recovery endpoints over: 33
    pins over max fanout core: 9
    pins over max capacitance core: 1
    eco timing of 5_route at the fast corner:
    worst slack min 0.048

The 33 setup endpoints were the host response paths (16 ``host_ad_out``
bits, -0.99 ns worst) and the host inputs into the crossing queue (14), both
read as missed at the end of global route, plus two ``fill_index`` bits and
one NAND read capture register. No core pin was over its slew limit (r15:
29), one over capacitance (the write strobe's gate output, 0.31 of 0.30 pF)
and nine over the fanout limit, each of them a driver of the diodes placed
after detailed routing. ``mbist`` read as ``func``; ``shift`` and ``capture``
met setup by 1.555 ns and hold by 0.048 ns at the fast corner.

Run r17
-------

Run r17 is the flow of a3b0498 with the antenna step of ef01091, from r16's
tree database (the stages before global route have equal inputs). The
second timing repair after the global-route antenna repair resized 8 cells
and added 2 buffers, and the stage ended with no core pin over an
electrical limit. Global route had no overflow; detailed routing ended with
no violation, its two diode rounds found 125 and 12 pins and placed 165 and
36 diodes, and the buffer step took the one pin left (``_41146_/B``) to none.
At the ECO's input::

    eco timing of 5_route at the slow corner:
    worst slack max -0.151
    worst slack min 0.198
    tns max -0.438
    setup and recovery endpoints over: 6
    pins over max fanout core: 14
    pins over max capacitance core: 1
    eco timing of 5_route at the fast corner:
    worst slack min 0.017

The ECO's own input sessions, one mode and corner a session, read
``mbist`` as ``func`` and ``shift`` and ``capture`` at +1.548 ns setup
(slow) and +0.017 ns hold (fast). The host paths met. The six setup endpoints are ``fill_index[3]`` and
``fill_index[1]`` (-0.151 and -0.04 ns), three NAND read capture registers
(-0.13 ns worst, paths that the flow's two-corner sessions read about 1 ns
low, so that its repair never sees them as they are) and one bank read
capture register (-0.07 ns). The fourteen fanout pins drive the diodes that
the rounds after detailed routing placed (22 loads on
``u_core.u_store.capture[1][164]``), and the capacitance pin is the write
strobe's clock gate, 1,290 um from the strobe inverter beside its pad (0.31
of 0.30 pF).

The antenna step now first takes the diodes off every net that they put
over the fanout limit and buffers the pins that then fail, in up to three
rounds. On r16's routed database it took 31 diodes off 9 nets, buffered the
two pins that then failed and, in a second round, the one that its reroute
put over, and left no antenna pin, no net over 8 loads and no routing
violation, in 1,294 s on 4 threads beside other runs::

    antenna: 31 diodes taken off 9 nets over the fanout limit
    antenna pins left after the repair rounds: 2 _40883_/B _67029_/A
    antenna pins left after buffer round 1: 1 fanout10267/A
    antenna pins left after buffer round 2: 0
    nets over 8 loads: 0

Stages, r14 against r15 to r17
------------------------------

Slack in ns at the slow corner for setup and the fast corner for hold.
Placement and the tree are the flow's estimates with both corners loaded,
as the flow's repair reads them (``scripts/path_causes.tcl``); the ECO's
input is sign-off's extraction, one corner a session. Electrical counts are
core pins over their slew, capacitance and fanout limits.

.. list-table::
   :header-rows: 1

   * - Stage
     - r14
     - r15
     - r16
     - r17
   * - placement, setup before any repair
     - -4.70
     - not read
     - -6.68
     - as r16
   * - tree and its repair, setup
     - -1.52 (host inputs)
     - not read
     - -1.71 (host inputs)
     - as r16
   * - global route end, setup (clk and hclk paths)
     - -0.086
     - -0.010
     - -0.885
     - -0.001
   * - global route end, hold
     - -0.168
     - -0.202 (nclk, two-corner)
     - -0.626 (nclk, two-corner)
     - -0.626 (nclk, two-corner)
   * - global route end, electrical
     - 31 fanout (diodes)
     - not read
     - 0
     - 0
   * - ECO input, setup (every mode)
     - -0.993
     - -0.687
     - -0.993
     - -0.151
   * - ECO input, hold (fast)
     - not read
     - +0.005
     - +0.048
     - +0.017
   * - ECO input, electrical
     - 6 / 9 / 41
     - 29 / 17 / 9
     - 0 / 1 / 9
     - 0 / 1 / 14

The NAND paths (``read_byte``, the strobe gate enables and ``nclk``
registers) are left out of the global-route rows, because the flow's
two-corner sessions give the generated clocks mixed latencies; at the ECO's
input, one corner a session, they read as sign-off reads them.

.. image:: route_r17.png

The picture is r17's routed database before the ECO
(``scripts/layout_png_def.py`` on its DEF, cells and macros as LEF
abstracts).

The ECO on r17
--------------

The ECO stage of the same flow ran on r17's routed database (started at the
end of the session, so the final stage, sign-off and the own checks did not
run on it). Each round's changes, as ``flow/eco.tcl`` now logs them, beside
sign-off's slack at the slow corner (setup) and the fast corner (hold):

.. list-table::
   :header-rows: 1

   * - Step
     - Cells changed
     - Nets routed again
     - Setup after (ns)
     - Hold after (ns)
     - Core fanout pins
   * - input
     -
     -
     - -0.151 (6 endpoints)
     - +0.017
     - 14
   * - clock balance, two passes
     - 0 (4 nets only)
     - 4, then 0
     - -0.151
     - +0.044 (slow)
     - 14
   * - round 1: setup, then hold
     - 5 resized, 24 added; 2 hold buffers added
     - 113 and 12
     - -0.190 (4 endpoints)
     - +0.062
     - 1
   * - round 2
     - 1 added; none for hold
     - 4
     - -0.190 (4 endpoints)
     - +0.062
     - 0

Rounds 1 and 2 mended the fanout pins, ``fill_index`` and the bank read
capture, and the write strobe gate's capacitance (a sg13g2_buf_4 beside it),
but not the four NAND read capture registers (``read_byte[7]`` -0.190 ns).
Their data path is short (the pad, one sg13g2_buf_16 and two gates, 1.6 ns);
the byte is captured on a ``clk`` edge whose latency at those registers was
3.08 ns, against 8.97 ns of read strobe latency at the pad, so the slack is
set by the tree. The flow's repair cannot see these paths as they are, since
its two-corner sessions read them about 1 ns low. This is the cause that the
next fix must take at the tree stage, ahead of the release run.

What was not checked
--------------------

No ``make signoff`` of any release 1.1 commit ran. The final stage, the chip
GDS, the views, the full sign-off (DRC, LVS, IR drop, equivalence, gate-level
MBIST on the new RTL) and the own checks have not run on r15, r16 or r17. The
new antenna step with diode removal was run on r16's routed database, not in
a flow run. The timing models and their check ran on a routed database
(r14's flow, run again), not on a final one. The paths by cause at placement
and after the tree were read for r14 and r16 only.
