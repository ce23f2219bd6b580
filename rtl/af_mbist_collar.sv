module af_mbist_collar #(
  parameter int WIDTH      = 64,
  parameter int ADDR_WIDTH = 9,
  parameter int DOUT_STAGE = 0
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
  logic              check_late;
  logic              expected_late;
  logic              compare;
  logic              compare_data;
  logic [GROUPS-1:0] mismatch;

  // macro inputs. Every collar registers the same sequencer step, so keep stops synthesis
  // from merging the eleven sets into one that would fan out across the chip.
  (* keep *)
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
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check    <= 1'b0;
      expected <= 1'b0;
    end else begin
      check    <= bist_ren;
      expected <= bist_data;
    end
  end

  // The bank and map macros reach the collar through the capture register at
  // their pins, which loads every cycle, so their check waits one more cycle.
  // A compare straight on the macro pins missed the slow corner by 2 ns once
  // placement had pulled the collar toward the sequencer.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_late    <= 1'b0;
      expected_late <= 1'b0;
    end else begin
      check_late    <= check;
      expected_late <= expected;
    end
  end

  assign compare = (DOUT_STAGE != 0) ? check_late : check;
  assign compare_data = (DOUT_STAGE != 0) ? expected_late : expected;

  // The compare is split into a byte stage and a flag stage because the
  // slow-corner read access leaves under 2 ns of the cycle after the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        mismatch[group] <= compare & (bist_dout[8*group +: 8] != {8{compare_data}});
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
