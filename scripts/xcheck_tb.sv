`timescale 1ns/1ps

module xcheck_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rclk = 1'b0;
  reg tck = 1'b0;
  reg rst_n = 1'b0;
  reg jtag_trst_n = 1'b0;
  reg jtag_tms = 1'b1;
  reg jtag_tdi = 1'b0;
  reg ring_in = 1'b0;
  reg ring_ld = 1'b0;
  reg [21:16] host_a = 6'd0;
  reg [1:0] host_be_n = 2'b11;
  reg host_ce_n = 1'b1;
  reg host_adv_n = 1'b1;
  reg host_we_n = 1'b1;
  reg host_oe_n = 1'b1;
  reg [1:0] nand_rb_n = 2'b11;

  wire jtag_tdo;
  wire ring_out;
  wire host_wait;
  wire nand_cle;
  wire nand_ale;
  wire nand_we_n;
  wire nand_re_n;
  wire nand_wp_n;
  wire [1:0] nand_ce_n;
  wire [15:0] host_ad;
  wire [7:0] nand_dq;

  // undriven bus bits read low, so only a level the chip drives as unknown shows
  pulldown host_keep [15:0] (host_ad);
  pulldown nand_keep [7:0] (nand_dq);

  archerfish_chip dut (
    .clk(clk), .hclk(hclk), .rclk(rclk), .tck(tck), .rst_n(rst_n),
    .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo), .jtag_trst_n(jtag_trst_n),
    .ring_in(ring_in), .ring_out(ring_out), .ring_ld(ring_ld),
    .host_ad(host_ad), .host_a(host_a), .host_be_n(host_be_n), .host_ce_n(host_ce_n),
    .host_adv_n(host_adv_n), .host_we_n(host_we_n), .host_oe_n(host_oe_n), .host_wait(host_wait),
    .nand_dq(nand_dq), .nand_cle(nand_cle), .nand_ale(nand_ale), .nand_we_n(nand_we_n),
    .nand_re_n(nand_re_n), .nand_wp_n(nand_wp_n), .nand_ce_n(nand_ce_n), .nand_rb_n(nand_rb_n)
  );

  always #4.237 clk = ~clk;
  always #10 hclk = ~hclk;
  always #20 rclk = ~rclk;
  always #20 tck = ~tck;

  integer unknown = 0;

  task check_output(input [255:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      $display("XCHECK unknown %0s = %b at %0t", name, value, $time);
      unknown = unknown + 1;
    end
  endtask

  task check_all;
    integer index;
    begin
      check_output("jtag_tdo", jtag_tdo);
      check_output("ring_out", ring_out);
      check_output("host_wait", host_wait);
      check_output("nand_cle", nand_cle);
      check_output("nand_ale", nand_ale);
      check_output("nand_we_n", nand_we_n);
      check_output("nand_re_n", nand_re_n);
      check_output("nand_wp_n", nand_wp_n);
      check_output("nand_ce_n[0]", nand_ce_n[0]);
      check_output("nand_ce_n[1]", nand_ce_n[1]);
      for (index = 0; index < 16; index = index + 1)
        check_output("host_ad", host_ad[index]);
      for (index = 0; index < 8; index = index + 1)
        check_output("nand_dq", nand_dq[index]);
    end
  endtask

  // +noreset keeps both resets high from time zero, the bad input that must fail
  initial begin
    if ($test$plusargs("noreset")) begin
      rst_n = 1'b1;
      jtag_trst_n = 1'b1;
    end
    #200;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #400;
    check_all;
    repeat (50) begin
      @(negedge hclk);
      check_all;
    end
    if (unknown == 0)
      $display("XCHECK PASS: no control output unknown after reset");
    else
      $display("XCHECK FAIL: %0d unknown samples", unknown);
    $finish;
  end

endmodule
