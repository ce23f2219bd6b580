module af_map (
  input  logic         clk,
  input  logic         rst_n,

  output logic         sweep_done,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [11:0]  req_lpn,
  input  logic [15:0]  req_data,
  output logic         rsp_valid,
  output logic [15:0]  rsp_data,

  input  logic [1:0]   bist_en,
  input  logic [1:0]   bist_wen,
  input  logic [1:0]   bist_ren,
  input  logic [1:0]   bist_data,
  input  logic [17:0]  bist_addr,
  output logic [127:0] bist_dout
);

  logic [9:0]  sweep_count;
  logic        sweeping;
  logic        accept;

  logic [1:0]  men_q;
  logic [1:0]  wen_q;
  logic [1:0]  ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] bmask_q;

  logic [63:0] dout [2];
  logic [63:0] capture [2];

  logic [2:0]  read_stage;
  logic [2:0]  lane_stage [3];
  logic [15:0] lane_word [2];

  // sweep after reset writes all ones to both macros
  assign sweeping = ~sweep_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 10'd0;
      sweep_done <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_count <= sweep_count + 10'd1;
      end
      sweep_done <= ~sweeping;
    end
  end

  // one read at a time, writes take a single cycle
  assign req_ready = sweep_done & ~|read_stage;
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 2'b00;
      wen_q <= 2'b00;
      ren_q <= 2'b00;
    end else if (sweeping) begin
      men_q <= 2'b11;
      wen_q <= 2'b11;
      ren_q <= 2'b00;
    end else begin
      men_q[0] <= accept & ~req_lpn[11];
      men_q[1] <= accept & req_lpn[11];
      wen_q[0] <= accept & req_write & ~req_lpn[11];
      wen_q[1] <= accept & req_write & req_lpn[11];
      ren_q[0] <= accept & ~req_write & ~req_lpn[11];
      ren_q[1] <= accept & ~req_write & req_lpn[11];
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      addr_q <= sweep_count[8:0];
      din_q <= {64{1'b1}};
      bmask_q <= {64{1'b1}};
    end else if (accept) begin
      addr_q <= req_lpn[10:2];
      din_q <= {4{req_data}};
      for (int l = 0; l < 4; l++) begin
        bmask_q[16*l +: 16] <= {16{req_lpn[1:0] == 2'(l)}};
      end
    end
  end

  // macros
  for (genvar m = 0; m < 2; m++) begin : g_map
    af_sram_1p_512x64 u_map (
      .clk       (clk),
      .men       (men_q[m]),
      .wen       (wen_q[m]),
      .ren       (ren_q[m]),
      .addr      (addr_q),
      .din       (din_q),
      .bmask     (bmask_q),
      .dout      (dout[m]),
      .bist_en   (bist_en[m]),
      .bist_wen  (bist_wen[m]),
      .bist_ren  (bist_ren[m]),
      .bist_addr (bist_addr[9*m +: 9]),
      .bist_data (bist_data[m])
    );

    always_ff @(posedge clk) begin
      capture[m] <= dout[m];
    end

    // the memory test compares the captured word, so its collar is not timed from the macro pins
    assign bist_dout[64*m +: 64] = capture[m];
  end

  // lane and macro select travel with the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'd0;
      for (int s = 0; s < 3; s++) begin
        lane_stage[s] <= 3'd0;
      end
    end else begin
      read_stage <= {read_stage[1:0], accept & ~req_write};
      lane_stage[0] <= {req_lpn[11], req_lpn[1:0]};
      lane_stage[1] <= lane_stage[0];
      lane_stage[2] <= lane_stage[1];
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      lane_word[m] = capture[m][16*lane_stage[2][1:0] +: 16];
    end
  end

  assign rsp_valid = read_stage[2];
  assign rsp_data = lane_stage[2][2] ? lane_word[1] : lane_word[0];

endmodule
