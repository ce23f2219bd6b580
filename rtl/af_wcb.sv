module af_wcb (
  input  logic         clk,
  input  logic         rst_n,

  // lookup of the request head
  input  logic [16:0]  look_line,
  output logic [1:0]   look_match,

  // chunk write from the request head
  input  logic         write_en,
  input  logic         write_index,
  input  logic         write_alloc,
  input  logic         write_ready,
  input  logic [3:0]   write_frame,
  input  logic         write_need_fill,
  input  logic [2:0]   write_word,
  input  logic [63:0]  write_data,
  input  logic [7:0]   write_mask,

  // overlay of a host read, one cycle after its lookup: one bit per entry and chunk
  input  logic [15:0]  overlay_select,
  output logic [63:0]  overlay_data,
  output logic [7:0]   overlay_mask,

  // entry state
  input  logic [1:0]   release_entry,
  input  logic         fill_claim,
  input  logic [11:0]  fill_lpn,
  output logic [1:0]   entry_valid,
  output logic [1:0]   entry_ready,
  output logic [1:0]   entry_need_fill,
  output logic [33:0]  entry_line,
  output logic [7:0]   entry_frame,
  output logic [15:0]  frame_busy,

  // line to the store, one cycle after the grant
  input  logic         drain_index,
  input  logic         drain_valid,
  output logic [511:0] drain_data,
  output logic [63:0]  drain_mask
);

  logic [16:0]  line_q [2];
  logic [3:0]   frame_q [2];
  logic [511:0] data_q [2];
  logic [63:0]  mask_q [2];

  logic         store_en;
  logic         store_index;
  logic         store_alloc;
  logic [2:0]   store_word;
  logic [63:0]  store_data;
  logic [7:0]   store_mask;

  logic [1:0]   valid_next;
  logic [1:0]   ready_next;
  logic [3:0]   frame_next [2];

  // lookup
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      look_match[e] = entry_valid[e] & (line_q[e] == look_line);
    end
  end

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
      entry_valid <= valid_next;
      entry_ready <= ready_next;
      for (int e = 0; e < 2; e++) begin
        frame_q[e] <= frame_next[e];
        if (write_en && write_alloc && write_index == 1'(e)) begin
          entry_need_fill[e] <= write_need_fill;
          line_q[e] <= look_line;
        end else if (release_entry[e]) begin
          entry_need_fill[e] <= 1'b0;
        end else if (fill_claim && line_q[e][16:5] == fill_lpn) begin
          entry_need_fill[e] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      valid_next[e] = entry_valid[e];
      ready_next[e] = entry_ready[e];
      frame_next[e] = frame_q[e];
      if (write_en && write_alloc && write_index == 1'(e)) begin
        valid_next[e] = 1'b1;
        ready_next[e] = write_ready;
        frame_next[e] = write_frame;
      end else if (release_entry[e]) begin
        valid_next[e] = 1'b0;
        ready_next[e] = 1'b0;
      end
    end
  end

  // frames that a READY entry waits to write, kept out of victim choice; the flags are
  // registered from the next entry state, so they never lag the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy <= 16'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        frame_busy[i] <= (valid_next[0] & ready_next[0] & (frame_next[0] == 4'(i))) |
                         (valid_next[1] & ready_next[1] & (frame_next[1] == 4'(i)));
      end
    end
  end

  // bytes and mask are stored one cycle after the entry state. their readers (the overlay of
  // a read and the drain of a granted line) also read one cycle after their decision, and a
  // write to the line being drained waits at the head, so each reader still sees exactly
  // the writes popped before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_en <= 1'b0;
      store_index <= 1'b0;
      store_alloc <= 1'b0;
      store_word <= 3'd0;
    end else begin
      store_en <= write_en;
      store_index <= write_index;
      store_alloc <= write_alloc;
      store_word <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_en) begin
      store_data <= write_data;
      store_mask <= write_mask;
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
        if (store_en && store_index == 1'(e)) begin
          for (int w = 0; w < 8; w++) begin
            if (store_word == 3'(w)) begin
              mask_q[e][8*w +: 8] <= store_alloc ? store_mask : (mask_q[e][8*w +: 8] | store_mask);
            end else if (store_alloc) begin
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
          if (store_en && store_index == 1'(e) && store_word == 3'(w) && store_mask[b]) begin
            data_q[e][64*w + 8*b +: 8] <= store_data[8*b +: 8];
          end
        end
      end
    end
  end

  // overlay
  always_comb begin
    overlay_data = 64'd0;
    overlay_mask = 8'd0;
    for (int e = 0; e < 2; e++) begin
      for (int w = 0; w < 8; w++) begin
        overlay_data = overlay_data | ({64{overlay_select[8*e + w]}} & data_q[e][64*w +: 64]);
        overlay_mask = overlay_mask | ({8{overlay_select[8*e + w]}} & mask_q[e][8*w +: 8]);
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
