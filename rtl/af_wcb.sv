module af_wcb (
  input  logic         clk,
  input  logic         rst_n,

  // lookup of the request head
  input  logic [16:0]  look_line,
  input  logic [2:0]   look_word,
  output logic [1:0]   look_match,
  output logic [63:0]  look_data,
  output logic [7:0]   look_mask,

  // chunk write from the request head
  input  logic         write_en,
  input  logic         write_index,
  input  logic         write_alloc,
  input  logic         write_ready,
  input  logic [3:0]   write_frame,
  input  logic         write_need_fill,
  input  logic [63:0]  write_data,
  input  logic [7:0]   write_mask,

  // entry state
  input  logic [1:0]   release_entry,
  input  logic         fill_claim,
  input  logic [11:0]  fill_lpn,
  output logic [1:0]   entry_valid,
  output logic [1:0]   entry_ready,
  output logic [1:0]   entry_need_fill,
  output logic [33:0]  entry_line,
  output logic [7:0]   entry_frame,

  // line to the store
  input  logic         drain_index,
  input  logic         drain_valid,
  output logic [511:0] drain_data,
  output logic [63:0]  drain_mask
);

  logic [16:0]  line_q [2];
  logic [3:0]   frame_q [2];
  logic [511:0] data_q [2];
  logic [63:0]  mask_q [2];

  logic [63:0]  chunk_data [2];
  logic [7:0]   chunk_mask [2];

  // lookup
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      look_match[e] = entry_valid[e] & (line_q[e] == look_line);
      chunk_data[e] = data_q[e][64*look_word +: 64];
      chunk_mask[e] = mask_q[e][8*look_word +: 8];
    end
  end

  assign look_data = look_match[1] ? chunk_data[1] : chunk_data[0];
  assign look_mask = ({8{look_match[0]}} & chunk_mask[0]) | ({8{look_match[1]}} & chunk_mask[1]);

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'd0;
      entry_ready <= 2'd0;
      entry_need_fill <= 2'd0;
      for (int e = 0; e < 2; e++) begin
        line_q[e] <= 17'd0;
        frame_q[e] <= 4'd0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (write_en && write_alloc && write_index == 1'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_ready[e] <= write_ready;
          entry_need_fill[e] <= write_need_fill;
          line_q[e] <= look_line;
          frame_q[e] <= write_frame;
        end else if (release_entry[e]) begin
          entry_valid[e] <= 1'b0;
          entry_ready[e] <= 1'b0;
          entry_need_fill[e] <= 1'b0;
        end else if (fill_claim && line_q[e][16:5] == fill_lpn) begin
          entry_need_fill[e] <= 1'b0;
        end
      end
    end
  end

  // byte mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        mask_q[e] <= 64'd0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (write_en && write_index == 1'(e)) begin
          for (int w = 0; w < 8; w++) begin
            if (look_word == 3'(w)) begin
              mask_q[e][8*w +: 8] <= write_alloc ? write_mask : (mask_q[e][8*w +: 8] | write_mask);
            end else if (write_alloc) begin
              mask_q[e][8*w +: 8] <= 8'd0;
            end
          end
        end
      end
    end
  end

  // bytes
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int w = 0; w < 8; w++) begin
        for (int b = 0; b < 8; b++) begin
          if (write_en && write_index == 1'(e) && look_word == 3'(w) && write_mask[b]) begin
            data_q[e][64*w + 8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_line[17*e +: 17] = line_q[e];
      entry_frame[4*e +: 4] = frame_q[e];
    end
  end

  assign drain_data = drain_index ? data_q[1] : data_q[0];
  assign drain_mask = {64{drain_valid}} & (drain_index ? mask_q[1] : mask_q[0]);

endmodule
