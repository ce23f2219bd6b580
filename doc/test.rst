========================
Archerfish-NFC test note
========================

Archerfish-NFC is tested through its IEEE 1149.1 TAP on the south pads. Two
private instructions select the test modes. MBIST runs March C- on all eleven
SRAM macros at once at 118 MHz and reports one fail flag per macro. SCAN puts
the chip in test mode, in which every flop but the TAP's shifts in one of
eight chains through the host data pads at 25 MHz. The TAP is not scanned and
keeps its instruction while the chains shift.

TAP
===

``tck`` runs at up to 25 MHz. ``jtag_tms`` and ``jtag_tdi`` are sampled on the
rising edge of ``tck``. ``jtag_tdo`` changes on the falling edge, is always
driven, and is 1 outside Shift-IR and Shift-DR. An IEEE 1149.1 receiver
samples it on the next rising edge, and the chip meets a 40% output budget
against that edge at up to 10.8 MHz at the slow corner and 17.5 MHz at
typical (run r25). At 25 MHz the tester must strobe ``jtag_tdo`` on the next
falling edge, one period after launch, where the budget is met. The TAP
is reset by ``jtag_trst_n`` low for at least 40 ns, with ``jtag_tms`` = 1
while it rises, or by five ``tck`` edges with ``jtag_tms`` = 1. ``rst_n``
never resets the TAP.

The instruction register has 4 bits, captures ``0001`` and shifts LSB first,
so ``1000`` is shifted in as 0, 0, 0, 1. Every data register also shifts LSB
first. The instruction and the update stages change on the falling edge of
``tck`` in Update-IR and Update-DR.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Opcode
     - Instruction
     - Data register
     - Use
   * - ``0001``
     - IDCODE
     - 32 bits
     - selected after a TAP reset, captures the identification code
   * - ``1111``
     - BYPASS
     - 1 bit
     - captures 0
   * - ``1000``
     - MBIST
     - 14 bits
     - holds the functional domains in reset, starts a run and reads its
       result
   * - ``1001``
     - SCAN
     - 1 bit, as BYPASS
     - ``test_mode`` = 1, scan pins active
   * - any other
     - BYPASS
     - 1 bit
     - captures 0

The identification code is ``32'h1A4F_0001``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Value
     - Field
   * - ``[31:28]``
     - ``1h``
     - version
   * - ``[27:12]``
     - ``A4F0h``
     - part number
   * - ``[11:1]``
     - ``000h``
     - manufacturer identity, left 0
   * - ``[0]``
     - 1
     - fixed by IEEE 1149.1

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - MBIST bits
     - Capture
     - Update
   * - ``[0]``
     - start bit as last written
     - start bit
   * - ``[1]``
     - done
     -
   * - ``[2]``
     - running
     -
   * - ``[13:3]``
     - fail flag of macro *i* in bit 3 + *i*, *i* = 0 to 10
     -

Done, running and the fail flags come from the ``clk`` domain through a
two-flop synchronizer on ``tck``. Every instruction load and Test-Logic-Reset
clear the start bit.

Each macro's collar compares every word it reads, byte by byte, with the
pattern that was written, and sets that macro's fail flag at the first
mismatch. The flag stays set until the next run starts, so one read of the
MBIST register after done gives the result of every macro, in the bits below.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 36

   * - Bit
     - Macro
     - Instance
     - Memory
   * - 3 to 10
     - 0 to 7
     - ``u_core.u_store.g_bank[i].u_bank.u_macro``, *i* = 0 to 7
     - frame bank *i*, bytes 8\ *i* to 8\ *i* + 7 of every line
   * - 11
     - 8
     - ``u_core.u_map.g_map[0].u_map.u_macro``
     - page map, ``lpn[11]`` = 0
   * - 12
     - 9
     - ``u_core.u_map.g_map[1].u_map.u_macro``
     - page map, ``lpn[11]`` = 1
   * - 13
     - 10
     - ``u_core.u_freelist.u_list.u_macro``
     - free-page list, the 256x32 two-port macro

Memory BIST
===========

The engine runs one March C- over 512 addresses on all eleven macros at once,
through their BIST ports and a collar at each macro with registered inputs and
a sticky comparator. The elements are up (w0), up (r0, w1), up (r1, w0), down
(r0, w1), down (r1, w0) and up (r0). The free-list macro takes part at the
addresses below 256, written through port A's BIST port and read through port
B's. A run starts at each change of the start bit from 0 to 1 as seen in
``clk``, clears the fail flags and always runs to its end. Done and the fail
flags then hold until the next run starts or ``rst_n`` resets the engine. With
MBIST loaded and the start bit at 1, a new run starts when ``rst_n`` releases
the engine.

Done rises 5,133 ``clk`` periods after the first ``clk`` edge that samples the
start bit, 43.50 us at 118 MHz. It rises five periods after the last edge at
which a fail flag can change, so a fail flag reaches the status synchronizer
on ``tck`` ahead of done, and a capture that shows done = 1 shows every fail
flag of the run.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk`` periods
   * - second stage of the start synchronizer
     - 1
   * - change of the start bit detected, running set
     - 1
   * - lead cycle, ``bist_en`` raised
     - 1
   * - up (w0)
     - 512
   * - up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0)
     - 4,096
   * - up (r0)
     - 512
   * - trail cycle
     - 1
   * - drain, in which the collars compare the last reads and the fail flags
       reach the TAP, done set at its end
     - 9
   * - total
     - 5,133

Sequence
--------

The tester drives ``clk`` at 118 MHz and ``tck`` at up to 25 MHz, and keeps
``rst_n`` high throughout, because a low ``rst_n`` resets the engine and ends
the run. ``jtag_tms`` and ``jtag_tdi`` change after a falling ``tck`` edge and
are sampled at the next rising one. The table gives the run cycle by cycle from
any TAP state, data registers shifting LSB first.

.. list-table::
   :header-rows: 1
   :widths: 5 9 14 14 18 40

   * - Step
     - Cycles
     - ``jtag_tms``
     - ``jtag_tdi``
     - State reached
     - Effect
   * - 1
     - 5
     - 1
     - any
     - Test-Logic-Reset
     - IDCODE selected, start bit cleared
   * - 2
     - 1
     - 0
     - any
     - Run-Test/Idle
     -
   * - 3
     - 4
     - 1, 1, 0, 0
     - any
     - Shift-IR
     - ``0001`` captured
   * - 4
     - 4
     - 0, 0, 0, 1
     - 0, 0, 0, 1
     - Exit1-IR
     - ``1000`` (MBIST) shifted in
   * - 5
     - 1
     - 1
     - any
     - Update-IR
     - MBIST loaded at the falling edge, start bit cleared
   * - 6
     - 1
     - 0
     - any
     - Run-Test/Idle
     - the hold rises at the rising edge, and each functional domain enters
       reset at the second edge of its own clock after that
   * - 7
     - 3
     - 1, 0, 0
     - any
     - Shift-DR
     - MBIST register captured
   * - 8
     - 14
     - 0 for 13, then 1
     - 1, then 0 for 13
     - Exit1-DR
     - start bit 1 shifted into bit 0, the other bits unused
   * - 9
     - 1
     - 1
     - any
     - Update-DR
     - the start bit rises at the falling edge, and the run starts
   * - 10
     - *W*
     - 0
     - any
     - Run-Test/Idle
     - the run, for *W* of at least 1,089 at 25 MHz (see below)
   * - 11
     - 3
     - 1, 0, 0
     - any
     - Shift-DR
     - result captured at the third rising edge
   * - 12
     - 14
     - 0 for 13, then 1
     - 1, then 0 for 13
     - Exit1-DR
     - result on ``jtag_tdo``, bit *i* strobed at the falling edge that
       ends cycle *i*, while the start bit is written with 1 again
   * - 13
     - 1
     - 1
     - any
     - Update-DR
     - no new run, since the start bit is unchanged
   * - 14
     - 1
     - 0
     - any
     - Run-Test/Idle
     -

Steps 1 to 14 take 53 + *W* ``tck`` cycles, 1,141 cycles (45.64 us) at 25 MHz
with *W* = 1,089. A pass reads ``14'h0003``: start 1, done 1, running 0 and
every fail flag 0. A fail flag at 1 names its macro in the table under TAP.
Done at 0 with running at 1 means that the wait was too short, and steps 11 to
14 may be repeated until done reads 1. Done and running both at 0 mean that no
run started.

The wait counts from the falling ``tck`` edge of step 9. The first ``clk``
edge that samples the start bit comes at most one ``clk`` period *T* later,
done rises 5,133 periods after that, and the first rising edge of step 11
must come after it, so that the two-flop status synchronizer on ``tck``
holds done when step 11 captures at its third edge. With a ``tck`` period
*P*, the first edge of step 11 comes *P*/2 + *W* *P* after the falling edge
of step 9, so *W* must exceed (5,134 *T* - *P*/2) / *P*. One cycle more
covers a done that changes at that edge. At 118 MHz and 25 MHz the bound is
1,087.1 cycles, so *W* must be at least 1,088, and 1,089 with that cycle.

To leave MBIST, load another instruction (10 cycles, as steps 3 to 6) or reset
the TAP (step 1). The hold falls at the next rising ``tck`` edge, and the
functional domains leave reset and start with the page-map sweep. The driver
then restores the page map as after any reset. A further run needs the start
bit written with 0 and then 1, or MBIST loaded again.

While MBIST is loaded the ``clk``, ``hclk``, ``rclk`` and ``nclk`` domains are
held in reset, so the macros see no functional traffic while the engine drives
them, and leaving MBIST always passes through the page-map sweep. The engine,
the ``nclk`` divider and the TAP are not held, and the NAND pins stay in their
reset state. While a run is under way, the engine's running flag holds the same
domains in reset by itself. The tester may therefore load another instruction,
reset the TAP or stop ``tck`` before it has read done, and the domains stay
held until the run has ended. Loading SCAN during a run is outside this
procedure, because test mode ignores the running flag and takes every reset
from ``rst_n``.

Scan
====

Loading SCAN (``1001``) sets ``test_mode`` at the falling ``tck`` edge in
Update-IR, and the pins below take their test functions.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Pin
     - Dir
     - Use in test mode
   * - ``host_ad[7:0]``
     - in
     - scan in, ``host_ad[i]`` feeds chain *i*
   * - ``host_ad[15:8]``
     - out
     - scan out, chain *i* drives ``host_ad[8 + i]``
   * - ``host_we_n``
     - in
     - scan enable, 1 = shift, 0 = capture
   * - ``clk``, ``hclk``, ``rclk``, ``tck``
     - in
     - 25 MHz from one tester source
   * - ``rst_n``
     - in
     - every asynchronous reset, directly
   * - ``jtag_trst_n``
     - in
     - held high, so that the TAP keeps SCAN
   * - ``nand_ce_n[1:0]``, ``nand_wp_n``
     - out
     - forced to 1 and to 0

Every clock pad runs at 25 MHz from the tester, and capture is a stuck-at
capture at that rate. ``nclk`` is taken from ``clk`` by the test-mode clock mux,
so the NAND pin registers shift with ``clk`` but on a clock net of their own.
Inputs may change from 0 to 18 ns after a rising clock edge (45% of the
period), and outputs are valid 24 ns after it (40% of the period left). Every
asynchronous reset comes straight from ``rst_n``, bypassing the synchronizers
and the MBIST hold, so ``rst_n`` is high while the chains shift. In capture
it may be pulsed low to test the reset paths, and its release must then come
at least one tester period (40 ns) before the next clock edge and never
together with one. The NAND chip enables are forced high and ``nand_wp_n``
low after their output registers, so the dies may stay connected.

Paths from one clock domain into a register of another end in a synchronizer,
or carry words that a synchronized pointer or toggle qualifies, as in
functional use. The capture mode bounds them by the tester period without a
hold check, because a capture through them depends on the skew between the
clock trees. The pattern set must therefore treat the values captured in the
first synchronizer stages and in the qualified registers (256 flops in run r5)
as unknown. The NAND data inputs are timed from ``clk`` in both test modes,
since the tester drives them from its own clock.

Chains
------

Every flop but the TAP's is a scan flop in one of eight chains, balanced to
within one flop. The flow stitches the chains after global placement. It
groups the registers by the clock net that reaches them and by its edge,
orders each group along a serpentine of 60 um bands across the core, joins the
groups with the falling-edge group first and the larger rising-edge groups
ahead of the smaller, and cuts the list into eight. Falling-edge flops come
first in their chain, because their launch already gives the next rising edge
half a cycle. Wherever a chain passes from a rising-edge register into another
clock domain, a lockup latch (``sg13g2_dllrq_1``, open while the launching
clock is low) holds the bit for half a cycle against the skew between the
tester-driven clock trees. The TAP's flops are not scanned, because they hold
SCAN while the chains shift.

The chain order therefore follows placement and changes with every build.
``make chain-order`` traces the chains in the final database, from each
scan-out pad back through the scan-out mux, the scan data pins, lockup
latches, buffers and delay cells to its scan-in pad, and writes the full
listing into the build folder (``build/views/scan_chains.txt``). Its first
lines name the database, its checksum and the commit of the checkout. The
committed ``doc/scan_chains.txt`` is the listing of the build to be released, and
``make chain-order`` fails when the build's listing differs from it below those
header lines, so a build never rewrites a tracked file and a changed chain
order is seen. The trace fails when a chain does not
reach its own scan-in pad, when a scan flop is on no chain or on two, when
the lengths differ by more than one, when a chain changes clock after a
rising-edge register without a lockup latch or a latch opens on another clock
than the register before it, when the scan enable has more than one source,
or when the order differs from the flow's stitch report. The listing of the
handed-over build is the chain order of the hand-off and goes with this note.

The committed listing is that of release 1.2's flow, traced in the final
database of run r25 (patched RTL of commit 5c64037, flow of ed2fa01): 8
chains of 960 and 959 registers with 3 lockup latches, all on the last
chain. A release's own ``make signoff`` must reproduce it. The tables below summarise
the listing of run r14 (commit a29334b, RTL of commit 0a9c383), release 1.0. Registers count from 0 at scan in
and are named as in the netlist.

.. list-table::
   :header-rows: 1
   :widths: 7 12 12 10 9 8 42

   * - Chain
     - Scan in
     - Scan out
     - Registers
     - Shift clocks
     - Lockup latches
     - Clock domains in chain order (registers)
   * - 0
     - ``host_ad[0]``
     - ``host_ad[8]``
     - 938
     - 937
     - 0
     - ``clk`` falling edge (9), ``clk`` (929)
   * - 1 to 6
     - ``host_ad[1]`` to ``host_ad[6]``
     - ``host_ad[9]`` to ``host_ad[14]``
     - 938 each
     - 938
     - 0
     - ``clk``
   * - 7
     - ``host_ad[7]``
     - ``host_ad[15]``
     - 938
     - 938
     - 3
     - ``clk`` (93), ``hclk`` (595), ``rclk`` (229), ``nclk`` (21)
   * - total
     -
     -
     - 7,504
     -
     - 3
     -

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Chain
     - Register 0 (scan in)
     - Last register (scan out)
   * - 0
     - ``u_core.u_nand.read_byte[1]``
     - ``u_core.u_nand.fill_data[1][5]``
   * - 1
     - ``u_core.u_nand.fill_data[0][6]``
     - ``u_core.u_ctrl.wb_full[0]``
   * - 2
     - ``u_core.u_ctrl.wb_send_line[5]``
     - ``u_core.u_ctrl.u_wcb.mask_q[82]``
   * - 3
     - ``u_core.u_ctrl.u_wcb.data_q[1][278]``
     - ``u_core.u_ctrl.u_dir.lpn[70]``
   * - 4
     - ``u_core.u_ctrl.u_dir.lpn[67]``
     - ``u_core.u_store.fill_line[72]``
   * - 5
     - ``u_core.u_store.ovl_data_stage[0][75]``
     - ``u_core.u_store.wb_line[1][97]``
   * - 6
     - ``u_core.u_store.wb_line[1][100]``
     - ``u_core.u_store.din_q[0][183]``
   * - 7
     - ``u_core.u_store.capture[0][184]``
     - ``u_core.u_nand_phy.nand_dq_oe``

Register names carry the suffix that synthesis gave them (for example
``u_core.u_nand.read_byte[0]$_DFFE_NP_``), as in the listing.

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 12 40

   * - Lockup latch
     - Chain
     - After register
     - Open while low
     - Holds the bit from
   * - ``scan_lockup_7_0``
     - 7
     - 92
     - ``clk``
     - ``clk`` into ``hclk``
   * - ``scan_lockup_7_1``
     - 7
     - 687
     - ``hclk``
     - ``hclk`` into ``rclk``
   * - ``scan_lockup_7_2``
     - 7
     - 916
     - ``rclk``
     - ``rclk`` into ``nclk``

The stitcher keeps the first stage of a synchronizer off the end of its
domain's run in a chain, so that its output reaches no lockup latch or
scan-out buffer. In this listing the first stage of the ``rclk`` reset
synchronizer (``u_core.u_clkrst.u_rclk_sync.sync_meta``) is register 915 of
chain 7, and the last ``rclk`` register, ahead of ``scan_lockup_7_2``, is
``u_core.u_ring.creq_data[26]``.

The nine falling-edge flops (the NAND read capture byte and the divider's
falling-edge phase register) lead chain 0. Shift clocks count the clocks from
the cycle in which the tester drives a bit on scan in to the cycle in which it
strobes the same bit on scan out. Chain 0 takes one clock fewer than it has
registers, because its falling-edge head samples scan in at the falling edge
of the cycle in which the bit was driven. A full load or unload takes 938
shift clocks (37.52 us at 25 MHz), as many as the longest chain has
registers, and the lockup latches add none. Every scan flop takes its scan
enable from one net, ``test_mode`` and ``host_we_n`` combined.

``make chain-order-bad`` makes register 460 of chain 3 take its scan data from
register 458 in a copy of the database held in memory, so that register 459
drops out, and the trace must then fail. On run r14 it failed with two
findings: register ``u_core.u_store.fill_line[70]`` on no chain, and chain 3
apart from the flow's report from register 459 on. The shortened chain 3
(937 registers) is within one register of the others, so the length rule
did not fire.

Procedure
---------

1. With ``rst_n`` high, load SCAN.
2. Shift with ``host_we_n`` = 1, driving ``host_ad[7:0]`` and strobing
   ``host_ad[15:8]``, for as many clocks as the longest chain has flops. The
   TAP stays in Run-Test/Idle (``jtag_tms`` = 0) while ``tck`` runs.
3. Capture with ``host_we_n`` = 0 for one clock, then shift again.
   ``host_we_n`` changes only in a tester period in which no clock pulses:
   one such period after the last shift pulse, in which it falls, then the
   capture pulse, then another such period, in which it rises, then the
   next shift pulse. It changes within the host input budget (at most
   18 ns into the period). The stopped periods are needed because the
   chains hold falling-edge registers (the ``nclk`` phase register and the
   NAND read capture registers) that shift and capture at the falling edge
   of each pulse, half a period after the rising-edge registers. The capture
   mode's constraints state this protocol: setup from ``host_we_n`` to those
   nine registers is checked at the falling edge of the capture pulse, one
   and a half periods after the start of the stopped period, and hold at the
   falling edge of the pulse before it.
4. To leave, set ``rst_n`` low, load the next instruction, and release
   ``rst_n`` after at least 80 ns with ``clk``, ``hclk`` and ``rclk``
   running.

``rst_n`` must be low while the instruction after SCAN is loaded. Scan can
leave the NAND sequencer in any state, and the forcing of the chip enables
and ``nand_wp_n`` ends with test mode, so a scanned-in sequencer state could
otherwise issue a command to a die, an erase among them. With ``rst_n`` low
every domain is in reset when test mode ends, and the chip restarts with NAND
init and the page-map sweep.

Shift simulation
----------------

The shift is simulated on the gate-level netlist of the whole chip in Icarus
Verilog, with the kit's models of the cells, pads and SRAM macros
(``make scan-shift`` on the final netlist, ``scripts/scan_shift.sh`` on any
other). The testbench drives every clock pad from one 25 MHz source, resets
the TAP, loads SCAN with ``rst_n`` high and shifts with ``host_we_n`` at 1. It
drives scan in 5 ns after each rising edge and strobes scan out at 30 ns. Each
chain gets a 0011 walk as long as the longest chain and then a pseudo-random
tail, and the walk's phase and the tail's seed differ by chain, so that a
stuck, lost or swapped bit shows. A chain passes when every bit on its scan
out equals the bit driven on its scan in exactly its shift clocks earlier.
Its shift clocks are its length in the chain report less one for each run of
falling-edge registers. The netlist must also hold every chain of the report,
register for register, and ``nand_ce_n`` must read ``11`` and ``nand_wp_n``
``0`` in every shift cycle.

The testbench raises the scan enable before the shift, and after it gives one
capture pulse and four more shift clocks, changing ``host_we_n`` each time as
step 3 of the procedure says: it stops the clocks after the falling edge of
a pulse, changes the enable 5 ns into the next period and lets the clocks
run again from the period after. An assertion checks every change of the
enable against the clock pads: the clocks must be low, their last edge at
least 20 ns before the change, and their next edge a rising one at least
22 ns after it (a period less the 18 ns input budget), as the capture mode's
multicycle path from ``host_we_n`` to the falling-edge registers assumes. The
check fails on any breach, or unless exactly one pulse comes with the enable
low. The captured values are not compared, since no pattern generator
predicts them.

The kit's models have no delays, so a bit launched by one register would reach
the next within the same clock edge wherever the clock tree puts the two a
buffer apart. The simulation copy of the netlist therefore delays every
register output by 100 ps.

``make scan-shift-bad`` feeds register 460 of chain 3 (counted from 0 at scan
in) from register 458 in a copy of the netlist, so that register 459 drops
out, and the check must then fail on chain 3 alone. It then runs the intact
netlist with ``+enable_with_clocks``, which changes the enable 5 ns after a
rising edge with the clocks running, and the check must then fail on the
scan enable protocol alone.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check on the final netlist of run r26 (release 1.2)
     - Result
   * - chains 0 to 7
     - pass, each at the shift clocks in the chain listing, with 1,472 or
       1,473 bits compared per chain in 2,432 shift clocks
   * - ``nand_ce_n`` and ``nand_wp_n``
     - pass
   * - scan enable protocol
     - pass: the enable changed in stopped periods around one capture pulse
   * - chain 3 broken at register 460
     - fails, its scan out repeating scan in after 959 shift clocks, while the
       other seven chains pass
   * - scan enable changed with the clocks running
     - fails on the protocol alone (6 breaches, 2 pulses with the enable
       low), while all eight chains pass

Final netlist
=============

MBIST through the TAP has been simulated on the final netlist by sign-off's
gate-level simulation, which runs the testbench on the synthesized and the
final netlists. Its check passed with 16 of 16 items in run r14 (and in runs
r5, r6, r6b, r7 and r13 before it), the ``mbist`` run on the final netlist
among them, from four start states each. That run resets the TAP, loads
MBIST, writes the start bit and reads the MBIST register until done, and
fails on any fail flag, on done together with running, and on a start bit
that does not read back, so every one of the eleven macros passed. It read
done 5,296 ``clk`` periods after Update-DR, the polling reads included.

The scan shift through every chain has been simulated on the final netlist of
run r14 by ``make scan-shift``, with the results above, and the chains of the
same database have been traced by ``make chain-order`` into the listing.
Sign-off of run r14 timed the ``shift`` and ``capture`` modes with extracted
parasitics at every corner, and every setup and hold check passed there
(+1.199 ns setup and +0.051 ns hold at worst, both at the fast corner).

The crossing check of run r14 passed with 18 of 18 items, the reset
synchronizers (``reset/rst_n``) among them, where run r13 had failed with 14
of 18. Run r14's sign-off gave SIGNOFF PASS.

No ATPG patterns have been generated, so there is no fault coverage figure.
