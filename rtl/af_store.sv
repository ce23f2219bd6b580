module af_store #(
  parameter int MERGE_BYTES = 64
) (
  input  logic         clk,
  input  logic         rst_n,

  // bank port, one operation per cycle
  output logic         half_writes,
  input  logic         port_read,
  input  logic         port_line_read,
  input  logic         port_write,
  input  logic         port_half,
  input  logic [8:0]   port_addr,
  input  logic [2:0]   port_word,
  input  logic         port_fill,
  input  logic         port_slot,

  // write-combining bytes for a flush or a fill merge
  input  logic [511:0] wcb_data,
  input  logic [63:0]  wcb_mask,

  // host read
  input  logic [63:0]  ovl_data,
  input  logic [7:0]   ovl_mask,
  output logic         rsp_send,
  output logic [63:0]  rsp_word,

  // fill line
  input  logic         fill_take,
  input  logic [5:0]   fill_index,
  input  logic [7:0]   fill_byte,
  input  logic         fill_ones,

  // write-back lines
  output logic         line_loaded,
  input  logic         wb_load,
  input  logic         wb_select,
  input  logic         wb_load_next,
  output logic [7:0]   wb_byte,

  input  logic [7:0]   bist_en,
  input  logic [7:0]   bist_wen,
  input  logic [7:0]   bist_ren,
  input  logic [7:0]   bist_data,
  input  logic [71:0]  bist_addr,
  output logic [511:0] bist_dout
);

  localparam int MERGE_BITS = 8 * MERGE_BYTES;
  localparam int HALVES = 64 / MERGE_BYTES;

  logic [511:0]        fill_line;
  logic [511:0]        wb_line [2];
  logic [511:0]        wb_shifted [2];

  logic [MERGE_BITS-1:0] merge_data;
  logic [MERGE_BYTES-1:0] merge_mask;
  logic [MERGE_BITS-1:0] source_fill;
  logic [MERGE_BITS-1:0] source_wcb;
  logic [MERGE_BYTES-1:0] source_mask;

  logic [7:0]          bank_write;
  logic [7:0]          bank_read;

  logic [7:0]          men_q;
  logic [7:0]          wen_q;
  logic [7:0]          ren_q;
  logic [8:0]          addr_q [8];
  logic [63:0]         din_q [8];
  logic [63:0]         bmask_q [8];
  logic [63:0]         dout [8];
  logic [63:0]         capture [8];

  logic [2:0]          read_stage;
  logic [1:0]          line_stage;
  logic [2:0]          word_stage [2];
  logic                slot_stage [2];
  logic [63:0]         ovl_data_stage [3];
  logic [7:0]          ovl_mask_stage [3];

  logic [63:0]         selected;
  logic                line_loaded_q;
  logic [7:0]          load_select [2];
  logic [7:0]          shift_select [2];
  logic [7:0]          ones_select;
  logic [7:0]          word_pick [8];

  assign half_writes = HALVES == 2;

  // fill line register. The unmapped-page decision comes late in its cycle from the page-map
  // response, so each 64-bit segment takes it through a register of its own and sets its
  // bytes to ones a cycle later; no fill byte arrives and no fill line is written in that
  // cycle, since the decision also marks the line full and its first write is issued two
  // cycles after that. keep stops synthesis from merging the equal copies back into one.
  for (genvar i = 0; i < 8; i++) begin : g_fill_segment
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ones_select[i] <= 1'b0;
      end else begin
        ones_select[i] <= fill_ones;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (ones_select[i]) begin
        fill_line[64*i +: 64] <= {64{1'b1}};
      end else if (fill_take) begin
        for (int b = 8 * i; b < 8 * i + 8; b++) begin
          if (fill_index == 6'(b)) begin
            fill_line[8*b +: 8] <= fill_byte;
          end
        end
      end
    end
  end

  // a fill line takes the buffered bytes, a flush writes only its masked bytes
  generate
    if (HALVES == 2) begin : g_half
      assign source_fill = port_half ? fill_line[511:256] : fill_line[255:0];
      assign source_wcb = port_half ? wcb_data[511:256] : wcb_data[255:0];
      assign source_mask = port_half ? wcb_mask[63:32] : wcb_mask[31:0];
    end else begin : g_full
      assign source_fill = fill_line;
      assign source_wcb = wcb_data;
      assign source_mask = wcb_mask;
    end
  endgenerate

  always_comb begin
    for (int b = 0; b < MERGE_BYTES; b++) begin
      merge_data[8*b +: 8] = (port_fill && !source_mask[b]) ? source_fill[8*b +: 8] : source_wcb[8*b +: 8];
      merge_mask[b] = port_fill | source_mask[b];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bank_read[i] = port_line_read | (port_read & port_word == 3'(i));
      if (HALVES == 2) begin
        bank_write[i] = port_write & (port_half == (i >= 4));
      end else begin
        bank_write[i] = port_write;
      end
    end
  end

  // bank registers and macros
  for (genvar i = 0; i < 8; i++) begin : g_bank
    localparam int LANE = i % (8 / HALVES);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q[i] <= 1'b0;
        wen_q[i] <= 1'b0;
        ren_q[i] <= 1'b0;
      end else begin
        men_q[i] <= bank_read[i] | bank_write[i];
        wen_q[i] <= bank_write[i];
        ren_q[i] <= bank_read[i];
      end
    end

    // each bank loads its own address, so synthesis keeps one register per bank
    always_ff @(posedge clk) begin
      if (bank_read[i] || bank_write[i]) begin
        addr_q[i] <= port_addr;
      end
    end

    // write data needs no enable when every bank writes at once, the macro ignores it otherwise
    if (HALVES == 2) begin : g_half_data
      always_ff @(posedge clk) begin
        if (bank_write[i]) begin
          din_q[i] <= merge_data[64*LANE +: 64];
          for (int b = 0; b < 8; b++) begin
            bmask_q[i][8*b +: 8] <= {8{merge_mask[8*LANE + b]}};
          end
        end
      end
    end else begin : g_full_data
      always_ff @(posedge clk) begin
        din_q[i] <= merge_data[64*LANE +: 64];
        for (int b = 0; b < 8; b++) begin
          bmask_q[i][8*b +: 8] <= {8{merge_mask[8*LANE + b]}};
        end
      end
    end

    af_sram_1p_512x64 u_bank (
      .clk       (clk),
      .men       (men_q[i]),
      .wen       (wen_q[i]),
      .ren       (ren_q[i]),
      .addr      (addr_q[i]),
      .din       (din_q[i]),
      .bmask     (bmask_q[i]),
      .dout      (dout[i]),
      .bist_en   (bist_en[i]),
      .bist_wen  (bist_wen[i]),
      .bist_ren  (bist_ren[i]),
      .bist_addr (bist_addr[9*i +: 9]),
      .bist_data (bist_data[i])
    );

    // the macro output goes straight into this register, nothing else in the path
    always_ff @(posedge clk) begin
      capture[i] <= dout[i];
    end

    // the memory test compares the captured word, so its collar is not timed from the macro pins
    assign bist_dout[64*i +: 64] = capture[i];
  end

  // read pipeline beside the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'd0;
      line_stage <= 2'd0;
      for (int s = 0; s < 2; s++) begin
        word_stage[s] <= 3'd0;
      end
      for (int s = 0; s < 3; s++) begin
        ovl_mask_stage[s] <= 8'd0;
      end
      slot_stage[0] <= 1'b0;
      slot_stage[1] <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], port_read};
      line_stage <= {line_stage[0], port_line_read};
      word_stage[0] <= port_word;
      word_stage[1] <= word_stage[0];
      slot_stage[0] <= port_slot;
      slot_stage[1] <= slot_stage[0];
      ovl_mask_stage[0] <= port_read ? ovl_mask : 8'd0;
      ovl_mask_stage[1] <= ovl_mask_stage[0];
      ovl_mask_stage[2] <= ovl_mask_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    ovl_data_stage[0] <= ovl_data;
    ovl_data_stage[1] <= ovl_data_stage[0];
    ovl_data_stage[2] <= ovl_data_stage[1];
  end

  // word select with the write-combining overlay. Each byte lane has its own one-hot copy of
  // the word select, decoded a cycle ahead from word_stage[1], so no register drives more
  // than the eight bytes of its lane. keep stops synthesis from merging the copies.
  for (genvar b = 0; b < 8; b++) begin : g_pick
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_pick[b] <= 8'd1;
      end else begin
        word_pick[b] <= 8'd1 << word_stage[1];
      end
    end
  end

  always_comb begin
    selected = 64'd0;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        selected[8*b +: 8] = selected[8*b +: 8] | (capture[i][8*b +: 8] & {8{word_pick[b][i]}});
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rsp_word[8*b +: 8] = ovl_mask_stage[2][b] ? ovl_data_stage[2][8*b +: 8] : selected[8*b +: 8];
    end
  end

  assign rsp_send = read_stage[2];

  // write-back line registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_loaded_q <= 1'b0;
    end else begin
      line_loaded_q <= line_stage[1];
    end
  end

  assign line_loaded = line_loaded_q;

  // each 64-bit segment of a line has its own load and shift select, set a cycle ahead,
  // so that no register drives more than its segment. keep stops synthesis from merging
  // the equal copies back into one. wb_select holds from the cycle before a byte to the
  // byte, because two bytes never leave in consecutive cycles.
  for (genvar r = 0; r < 2; r++) begin : g_line
    for (genvar i = 0; i < 8; i++) begin : g_segment
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          load_select[r][i] <= 1'b0;
          shift_select[r][i] <= 1'b0;
        end else begin
          load_select[r][i] <= line_stage[1] && slot_stage[1] == 1'(r);
          shift_select[r][i] <= wb_load_next && wb_select == 1'(r);
        end
      end
    end
  end

  // each line register shifts its next byte to the bottom as a byte leaves, so the byte
  // register needs no wide select
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      wb_shifted[r] = {8'd0, wb_line[r][511:8]};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 8; i++) begin
        if (load_select[r][i]) begin
          wb_line[r][64*i +: 64] <= capture[i];
        end else if (shift_select[r][i]) begin
          wb_line[r][64*i +: 64] <= wb_shifted[r][64*i +: 64];
        end
      end
    end
  end

  // the byte leaves through a register, so the wire to af_nand has a cycle of its own
  always_ff @(posedge clk) begin
    if (wb_load) begin
      wb_byte <= wb_select ? wb_line[1][7:0] : wb_line[0][7:0];
    end
  end

endmodule
