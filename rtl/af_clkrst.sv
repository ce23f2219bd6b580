module af_clkrst (
  input  logic clk,
  input  logic hclk,
  input  logic rclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mbist_hold,
  input  logic mbist_running,
  input  logic nand_fast,
  output logic nclk,
  output logic nclk_tick,
  output logic clk_rst_n,
  output logic mbist_rst_n,
  output logic hclk_rst_n,
  output logic rclk_rst_n,
  output logic nclk_rst_n
);

  logic       base_sync_n;
  logic       hold_rst_n;
  logic       clk_sync_n;
  logic       hclk_sync_n;
  logic       rclk_sync_n;
  logic       nclk_sync_n;
  logic       divider_rst_n;
  logic [3:0] count;
  logic       fast;
  logic       rise_phase;
  logic       fall_phase;
  logic       wrap;
  logic       tick;
  logic       divided_clk;

  // reset synchronizers
  // the instruction hold enters through the data input, so each domain sees it
  // through its own two flops and leaves reset synchronously as well
  af_sync u_base_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (base_sync_n)
  );

  // a running MBIST engine resets the functional synchronizers at once and
  // holds them until it ends, whatever the TAP or tck do meanwhile. running is
  // a flop output, so the gated reset cannot glitch. it is blocked in test mode
  // so that shifted scan data never reaches a reset pin.
  assign hold_rst_n = rst_n & ~(mbist_running & ~test_mode);

  af_sync u_clk_sync (
    .clk   (clk),
    .rst_n (hold_rst_n),
    .d     (~mbist_hold),
    .q     (clk_sync_n)
  );

  af_sync u_hclk_sync (
    .clk   (hclk),
    .rst_n (hold_rst_n),
    .d     (~mbist_hold),
    .q     (hclk_sync_n)
  );

  af_sync u_rclk_sync (
    .clk   (rclk),
    .rst_n (hold_rst_n),
    .d     (~mbist_hold),
    .q     (rclk_sync_n)
  );

  af_sync u_nclk_sync (
    .clk   (nclk),
    .rst_n (hold_rst_n),
    .d     (~mbist_hold),
    .q     (nclk_sync_n)
  );

  // test mode bypass
  assign mbist_rst_n = test_mode ? rst_n : base_sync_n;
  assign clk_rst_n   = test_mode ? rst_n : clk_sync_n;
  assign hclk_rst_n  = test_mode ? rst_n : hclk_sync_n;
  assign rclk_rst_n  = test_mode ? rst_n : rclk_sync_n;
  assign nclk_rst_n  = test_mode ? rst_n : nclk_sync_n;

  // the divider stays out of the MBIST hold so that nclk keeps running and
  // the nclk domain can see the hold through its synchronizer
  assign divider_rst_n = mbist_rst_n;

  // nclk divider
  assign wrap = count == (fast ? 4'd2 : 4'd11);

  // a new period starts at every wrap, and only there does the ratio change,
  // so the switch from clk/12 to clk/3 never shortens a phase. the reset
  // state is the last cycle of a period, so the first edge after release
  // starts a full high phase.
  always_ff @(posedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      count      <= 4'd11;
      fast       <= 1'b0;
      rise_phase <= 1'b0;
      tick       <= 1'b1;
    end else begin
      count      <= wrap ? 4'd0 : count + 4'd1;
      fast       <= wrap ? nand_fast : fast;
      rise_phase <= wrap || (!fast && count < 4'd5);
      tick       <= !wrap && (count + 4'd1 == (fast ? 4'd2 : 4'd11));
    end
  end

  assign nclk_tick = test_mode || tick;

  // half-cycle extension for clk/3
  always_ff @(negedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n)
      fall_phase <= 1'b0;
    else
      fall_phase <= rise_phase && fast;
  end

  af_clk_or u_nclk_gate (
    .clk0    (rise_phase),
    .clk1    (fall_phase),
    .clk_out (divided_clk)
  );

  af_clk_mux u_nclk_mux (
    .clk0    (divided_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (nclk)
  );

endmodule
