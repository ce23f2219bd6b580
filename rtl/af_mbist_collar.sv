module af_mbist_collar #(
  parameter int WIDTH      = 64,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  active,
  input  logic                  write,
  input  logic                  read,
  input  logic [ADDR_WIDTH-1:0] address,
  input  logic                  data,
  output logic                  bist_en,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic                  bist_data,
  input  logic [WIDTH-1:0]      bist_dout,
  output logic                  fail
);

  localparam int GROUPS = WIDTH / 8;

  logic              check;
  logic              expected;
  logic [GROUPS-1:0] mismatch;

  // macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_en   <= active;
      bist_wen  <= write;
      bist_ren  <= read;
      bist_addr <= address;
      bist_data <= data;
    end
  end

  // read data is on the macro outputs one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check    <= 1'b0;
      expected <= 1'b0;
    end else begin
      check    <= bist_ren;
      expected <= bist_data;
    end
  end

  // The compare is split into a byte stage and a flag stage because the
  // slow-corner read access leaves under 2 ns of the cycle after the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        mismatch[group] <= check & (bist_dout[8*group +: 8] != {8{expected}});
      end
    end
  end

  // sticky flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (|mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
