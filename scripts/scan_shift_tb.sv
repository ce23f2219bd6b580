`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;

  // shift clocks from scan in to scan out, and registers, by chain
  int length [CHAINS];
  int registers [CHAINS];
  int longest;
  int cycles;
  int walk;

  reg        tester_clock = 1'b0;
  reg        rst_n        = 1'b0;
  reg        trst_n       = 1'b0;
  reg        tms          = 1'b1;
  reg        tdi          = 1'b0;
  reg        scan_enable  = 1'b0;
  reg  [7:0] scan_in      = 8'h00;
  wire [7:0] scan_out;
  wire [15:0] host_ad;
  wire [7:0]  nand_dq;
  wire [1:0]  nand_ce_n;
  wire        nand_wp_n;

  assign host_ad[7:0] = scan_in;
  assign scan_out     = host_ad[15:8];

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  // The tester stops every clock for whole periods around a change of the
  // scan enable; clocks_on changes only while tester_clock is low.
  reg  clocks_on = 1'b1;
  wire pad_clock = tester_clock & clocks_on;

  // every clock pad from one tester source
  archerfish_chip u_chip (
    .clk         (pad_clock),
    .hclk        (pad_clock),
    .rclk        (pad_clock),
    .tck         (pad_clock),
    .rst_n       (rst_n),
    .jtag_tms    (tms),
    .jtag_tdi    (tdi),
    .jtag_tdo    (),
    .jtag_trst_n (trst_n),
    .ring_in     (1'b0),
    .ring_out    (),
    .ring_ld     (1'b0),
    .host_ad     (host_ad),
    .host_a      (6'h00),
    .host_be_n   (2'b11),
    .host_ce_n   (1'b1),
    .host_adv_n  (1'b1),
    .host_we_n   (scan_enable),
    .host_oe_n   (1'b1),
    .host_wait   (),
    .nand_dq     (nand_dq),
    .nand_cle    (),
    .nand_ale    (),
    .nand_we_n   (),
    .nand_re_n   (),
    .nand_wp_n   (nand_wp_n),
    .nand_ce_n   (nand_ce_n),
    .nand_rb_n   (2'b11)
  );

  // pattern and capture by shift clock, one bit per chain
  localparam int MAX_CYCLES = 16384;
  bit   [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] capture [MAX_CYCLES];

  // A 0011 walk as long as the longest chain, then a pseudo-random tail. The
  // walk phase and the tail seed differ by chain, so swapped scan pins show.
  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int t = 0; t < cycles; t++) begin
        if (t < walk) begin
          pattern[t][chain] = ((t + chain) >> 1) & 1;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[t][chain] = state[0];
        end
      end
    end
  endtask

  // TMS and TDI change after the falling edge of tck, as the tester does
  task automatic tap_step(input bit tms_value, input bit tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    @(negedge tester_clock);
    #1;
  endtask

  // reset, Run-Test/Idle, then SCAN (1001) through Shift-IR, LSB first
  task automatic load_scan();
    bit [3:0] opcode = 4'b1001;
    @(negedge tester_clock);
    #1;
    repeat (6) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, opcode[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    repeat (4) tap_step(1'b0, 1'b0);
  endtask

  // The scan enable changes in a tester period in which no clock pulses, at
  // the host inputs' time of 5 ns into it (Archerfish-NFC test note, Scan,
  // Procedure). With +enable_with_clocks it changes with the clocks
  // running instead, and the protocol assertion below must fail.
  bit enable_with_clocks = 1'b0;

  task automatic change_enable(input bit value);
    if (!enable_with_clocks) begin
      @(negedge tester_clock);
      #1;
      clocks_on = 1'b0;
    end
    @(posedge tester_clock);
    #5;
    scan_enable = value;
    if (!enable_with_clocks) begin
      @(negedge tester_clock);
      #1;
      clocks_on = 1'b1;
    end
  endtask

  // Protocol of the scan enable, as capture mode's timing assumes it (its
  // multicycle path from host_we_n to the falling-edge scan registers): the
  // enable changes with the clocks low, at least 20 ns after the last clock
  // edge (the falling edge of the last pulse), and the next edge is a rising
  // one at least 22 ns after the change (a period less the 18 ns input
  // budget), so the falling edge after it comes at least 42 ns after.
  realtime last_clock_edge = -1.0e9;
  realtime last_enable_change = -1.0e9;
  int protocol_errors = 0;

  always @(pad_clock) begin
    if ($realtime - last_enable_change < PERIOD - 18.0) begin
      protocol_errors++;
      $display("SCAN ENABLE: clock edge at %0.1f ns, %0.1f ns after the scan enable changed",
               $realtime, $realtime - last_enable_change);
    end
    last_clock_edge = $realtime;
  end

  always @(scan_enable) begin
    if (pad_clock !== 1'b0 || $realtime - last_clock_edge < PERIOD / 2) begin
      protocol_errors++;
      $display("SCAN ENABLE: scan enable changed at %0.1f ns with the clocks at %b, %0.1f ns after their last edge",
               $realtime, pad_clock, $realtime - last_clock_edge);
    end
    last_enable_change = $realtime;
  end

  // one capture pulse with the scan enable low, then four shift clocks
  bit scanning = 1'b0;
  int capture_pulses = 0;
  always @(posedge pad_clock)
    if (scanning && scan_enable === 1'b0)
      capture_pulses++;

  task automatic capture_cycle();
    change_enable(1'b0);
    @(posedge tester_clock);
    change_enable(1'b1);
    repeat (4) @(posedge tester_clock);
  endtask

  // Inputs change 5 ns after the rising edge and outputs are strobed at 30 ns,
  // so the bit driven in cycle t of a chain N shift clocks long comes out in
  // cycle t + N. The NAND chip enables and write protect must hold their
  // forced values whatever the chains carry.
  int unsafe_cycles = 0;

  task automatic shift();
    change_enable(1'b1);
    scanning = 1'b1;
    @(posedge tester_clock);
    #5;
    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #25;
      capture[t] = scan_out;
      if (nand_ce_n !== 2'b11 || nand_wp_n !== 1'b0)
        unsafe_cycles++;
      @(posedge tester_clock);
      #5;
    end
  endtask

  function automatic int mismatches(input int chain, input int delay);
    int count;
    count = 0;
    for (int t = delay; t < cycles; t++)
      if (capture[t][chain] !== pattern[t - delay][chain])
        count++;
    return count;
  endfunction

  // the shortest delay at which the output repeats the input, -1 for none
  function automatic int measured_delay(input int chain);
    int found;
    int t;
    found = -1;
    for (int delay = 1; delay < cycles - 64 && found < 0; delay++) begin
      t = delay;
      while (t < cycles && capture[t][chain] === pattern[t - delay][chain])
        t++;
      if (t == cycles)
        found = delay;
    end
    return found;
  endfunction

  int failures = 0;
  int errors;
  int delay;
  int value;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("shift%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no shift length for chain %0d (+shift%0d=N)", chain, chain);
        $finish;
      end
      length[chain] = value;
      longest = value > longest ? value : longest;
      registers[chain] = $value$plusargs($sformatf("registers%0d=%%d", chain), value) ? value : length[chain];
    end
    walk   = longest;
    cycles = 2 * longest + 512;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d registers exceed the testbench's arrays", longest);
      $finish;
    end
    make_patterns();

    #100 trst_n = 1'b1;
    #100 rst_n = 1'b1;
    enable_with_clocks = $test$plusargs("enable_with_clocks");
    load_scan();
    shift();
    capture_cycle();

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain]);
      if (errors == 0) begin
        $display("SCAN chain %0d PASS: %0d registers, host_ad[%0d] to host_ad[%0d] in %0d shift clocks, %0d bits compared",
                 chain, registers[chain], chain, 8 + chain, length[chain], cycles - length[chain]);
      end else begin
        failures++;
        delay = measured_delay(chain);
        if (delay < 0)
          $display("SCAN chain %0d FAIL: %0d registers, %0d of %0d bits differ at %0d shift clocks, no delay repeats the input",
                   chain, registers[chain], errors, cycles - length[chain], length[chain]);
        else
          $display("SCAN chain %0d FAIL: %0d registers, %0d of %0d bits differ at %0d shift clocks, the input comes out after %0d",
                   chain, registers[chain], errors, cycles - length[chain], length[chain], delay);
      end
    end
    if (unsafe_cycles == 0) begin
      $display("SCAN NAND PASS: nand_ce_n 11 and nand_wp_n 0 in every shift cycle");
    end else begin
      failures++;
      $display("SCAN NAND FAIL: nand_ce_n or nand_wp_n left their forced values in %0d shift cycles", unsafe_cycles);
    end
    if (protocol_errors == 0 && capture_pulses == 1) begin
      $display("SCAN ENABLE PASS: the scan enable changed in stopped tester periods around one capture pulse");
    end else begin
      failures++;
      $display("SCAN ENABLE FAIL: %0d protocol errors, %0d capture pulses", protocol_errors, capture_pulses);
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains, the NAND outputs and the scan enable protocol, %0d shift clocks at %0.0f MHz",
               CHAINS, cycles, 1000.0 / PERIOD);
    else
      $display("SCAN FAIL: %0d of %0d checks", failures, CHAINS + 2);
    $finish;
  end

  // time-out, generous against the shift length
  initial begin
    #1ms;
    $display("SCAN FAIL: time-out at %0t", $realtime);
    $finish;
  end

endmodule

// The kit has no Verilog view of the bond pad, which has no function.
module bondpad_70x70 (
  inout wire pad
);
endmodule
