NAND read capture at the tree stage: runs r18a to r18c
======================================================

After the flow changes of runs r15 to r17, the NAND read capture registers
were the one class that the ECO could not mend. At run r17's ECO input they
read -0.129 ns at the slow corner on sign-off's extraction, and -0.190 ns
after two ECO rounds. The data path from the ``nand_dq`` pad to the register
is short (the pad 0.948 ns, one wire buffer, a NOR and an AOI gate, 1.58 ns
with the register's setup), so the limit lies in the clocks: the capture edge
and the read strobe. The three trials below ran the tree stage of the release
1.1 flow on run r16's placement, in their own build folders, with 8 threads.
Figures are single-corner sessions of the flow's own parasitics
(``flow/rc.tcl``, placement estimates after the tree and global-routing
estimates after global route), which read this path about 0.3 ns worse than
sign-off's extraction (r17: -0.42 ns at global route, -0.13 ns at the ECO's
input).

Read strobe latency in r17
--------------------------

The input delay of ``nand_dq`` counts from the falling edge of ``nclk_re``
at the ``nand_re_n`` pin, whose latency was 8.929 ns at the slow corner on
r17's extraction. Its parts, as the arrival of ``nclk`` at each pin::

    rise_phase/CLK          2.254 ns   (clk tree, four levels above the leaf)
    nclk mux X              3.703 ns   (phase register 0.336, OR gate 0.391, mux 0.584)
    read strobe gate CLK    4.326 ns   (nclk tree root and two more levels)
    pad input (c2p)         4.679 ns   (gate and inverter, falling strobe)
    nand_re_n               8.929 ns   (output pad into 10 pF, 4.25 ns)

The OR gate and the phase registers stood at (2,075, 616) um, and the root of
the nclk tree beside them at (2,062, 722) um, but the placer had left the
nclk mux at (1,637, 692) um, so nclk crossed 440 um twice on its way to the
tree. The capture registers' own clock could not move later: the project's
clock report on r17's routed database put them 0.79 ns after the ``clk``
median (bound 1.0 ns) and at 3.40 ns of insertion delay (limit 3.5 ns), the
latest ``clk`` sinks.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree-stage change
     - Read capture, after the tree (ns)
     - Read capture, global route (ns)
     - Outcome
   * - r17 (baseline)
     - none
     - -0.95
     - -0.42
     - as before
   * - r18a
     - a ``sg13g2_dlygate4sd2_1`` on each capture register's clock pin
     - -0.68
     - not run
     - dropped: 0.26 ns more latency breaks the 3.5 ns insertion limit and
       the 1.0 ns bound from the median
   * - r18b
     - commit f317435: two ``sg13g2_buf_16`` beside the mux, one for the
       nclk tree and one for the read strobe gate alone
     - -0.86
     - -0.47
     - dropped: nclk_re latency fell by 0.05 ns only, since the gate's own
       1.7 mm wire went on Metal5 (843 um) and Metal4 (864 um), with
       0.47 ns of slew at its far end
   * - r18c
     - commit 3be4bb4: the mux and the root buffers that it drives stand
       beside the OR gate
     - -0.26
     - -0.12
     - kept; nclk_re latency 9.433 ns after the tree against 10.061 ns

In r18c every nclk sink moved earlier by the same amount, so the NAND outputs
keep their timing against the write strobe. The crossings between ``clk`` and
``nclk`` kept their margin at global route (slow corner, r17 against r18c):
write strobe gate enable 0.94 against 1.95 ns, ``u_nclk_sync`` reset
release 2.39 against 2.16 ns.

r18c's global route also showed a path that r17's did not:
``g_bank[3]`` ``A_DOUT[53]`` into ``u_store.capture[0][245]`` read -0.51 ns,
where r17 read +0.548 ns. The register and the macro stood where they stood
in r17, 380 um apart, but the net's global route ran west to x = 837 um and
back, and the repair buffered the detour with seven ``sg13g2_buf_16``
(1.23 ns of wire against 0.25 ns in r17). The tree-stage change touched no
cell near that net, so the detour follows from the router's order and
congestion on the changed tree, not from the placement. The release run
shows whether the ECO takes it.

Clock layers
------------

``flow/clock_layers.tcl`` gives the global router TopMetal1 and TopMetal2 as
the clock range, and its comment said that the clock nets ran there. Run
r17's routed layout (its DEF, ``+ USE CLOCK`` nets) shows otherwise::

    clock nets 1,902; 267 with wire on TopMetal1 or TopMetal2; 445 with over 100 um below TopMetal1
    clock wire (mm): Metal2 62.4, Metal3 63.9, Metal4 21.2, Metal5 39.3, TopMetal1 28.0, TopMetal2 15.2

The comments of ``flow/clock_layers.tcl``, ``flow/fastroute.tcl``,
``flow/clock_trunk.tcl`` and the tree stage, and the plan, now say this
(commit 9c64ea3). No command changed.

What went unchecked
-------------------

The trials stopped at global route, so none of them was extracted or timed
by sign-off; r18a did not reach global route. The r18c figures at the ECO's
input and after it come from the release run.
