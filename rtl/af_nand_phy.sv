module af_nand_phy (
  input  logic       nclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [2:0] phy_kind,
  input  logic [7:0] phy_byte,
  input  logic [1:0] phy_ce_n,
  input  logic       phy_wp_n,
  output logic [7:0] phy_rd_byte,
  output logic [1:0] phy_ready,
  output logic [7:0] nand_dq_out,
  output logic       nand_dq_oe,
  input  logic [7:0] nand_dq_in,
  output logic       nand_cle,
  output logic       nand_ale,
  output logic       nand_we_n,
  output logic       nand_re_n,
  output logic       nand_wp_n,
  output logic [1:0] nand_ce_n,
  input  logic [1:0] nand_rb_n
);

  localparam logic [2:0] KIND_COMMAND = 3'd1;
  localparam logic [2:0] KIND_ADDRESS = 3'd2;
  localparam logic [2:0] KIND_WRITE   = 3'd3;
  localparam logic [2:0] KIND_READ    = 3'd4;

  logic       write_kind;
  logic       running;
  logic       cle;
  logic       ale;
  logic [1:0] ce_n;
  logic       wp_n;
  logic       write_strobe;
  logic       read_strobe;
  logic       write_clock;
  logic       read_clock;

  assign write_kind = phy_kind == KIND_COMMAND || phy_kind == KIND_ADDRESS || phy_kind == KIND_WRITE;

  // pin registers
  always_ff @(posedge nclk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      cle         <= 1'b0;
      ale         <= 1'b0;
      ce_n        <= 2'b11;
      wp_n        <= 1'b0;
      nand_dq_out <= 8'h00;
      nand_dq_oe  <= 1'b0;
    end else begin
      running     <= 1'b1;
      cle         <= phy_kind == KIND_COMMAND;
      ale         <= phy_kind == KIND_ADDRESS;
      ce_n        <= phy_ce_n;
      wp_n        <= phy_wp_n;
      nand_dq_out <= phy_byte;
      nand_dq_oe  <= write_kind;
    end
  end

  assign nand_cle = cle;
  assign nand_ale = ale;

  // test mode deselects both dies and asserts write protect, so shifted scan
  // data never reaches a die as a command
  assign nand_ce_n = ce_n | {2{test_mode}};
  assign nand_wp_n = wp_n & !test_mode;

  // read data go straight to af_nand, which takes them on a falling clk edge
  // half a clk period after the read period ends, when tREA has passed
  assign phy_rd_byte = nand_dq_in;

  // ready/busy
  af_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_ready_sync (
    .clk   (nclk),
    .rst_n (rst_n),
    .d     (nand_rb_n),
    .q     (phy_ready)
  );

  // strobes
  // the enables come straight from the sequencer registers, which change one
  // clk cycle after a rising nclk edge, so each gate latches the kind of the
  // period that the pin registers launch at the next edge. no register is
  // clocked by the gated strobes, so the scan enable input is tied off.
  assign write_strobe = running && write_kind;
  assign read_strobe  = running && phy_kind == KIND_READ;

  af_clk_gate u_we_gate (
    .clk     (nclk),
    .en      (write_strobe),
    .test_en (1'b0),
    .gclk    (write_clock)
  );

  af_clk_gate u_re_gate (
    .clk     (nclk),
    .en      (read_strobe),
    .test_en (1'b0),
    .gclk    (read_clock)
  );

  assign nand_we_n = !write_clock;
  assign nand_re_n = !read_clock;

endmodule
