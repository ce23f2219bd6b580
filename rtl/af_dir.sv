module af_dir (
  input  logic        clk,
  input  logic        rst_n,

  // lookup of the request head
  input  logic [11:0] look_lpn,
  output logic        look_hit,
  output logic [3:0]  look_frame,
  output logic        look_filling,

  // recency
  input  logic        touch_valid,
  input  logic [3:0]  touch_frame,

  // fill
  input  logic        fill_start,
  input  logic [11:0] fill_lpn,
  input  logic        fill_end,
  input  logic [3:0]  fill_frame,

  // line written to a frame
  input  logic        dirty_set,
  input  logic [3:0]  dirty_frame,
  input  logic [4:0]  dirty_line,

  // victim choice
  input  logic [15:0] frame_busy,
  output logic        victim_valid,
  output logic        victim_ok,
  output logic [3:0]  victim_frame,
  output logic        evict_valid,
  output logic        evict_ok,

  // write-back slots
  input  logic        wb_start,
  input  logic        slot_page_set,
  input  logic [1:0]  slot_page_index,
  input  logic [15:0] slot_page_in,
  input  logic        slot_end,
  input  logic [1:0]  slot_end_index,
  output logic [3:0]  slot_valid,
  output logic [15:0] slot_frame,
  output logic [47:0] slot_lpn,
  output logic [63:0] slot_page
);

  logic [15:0]      valid;
  logic [15:0]      filling;
  logic [15:0]      pinned;
  logic [11:0]      lpn [16];
  logic [15:0]      age [16];
  logic [31:0]      dirty [16];

  logic [3:0]       slot_frame_q [4];
  logic [11:0]      slot_lpn_q [4];
  logic [15:0]      slot_page_q [4];

  logic [15:0]      entry_match;
  logic [3:0]       slot_match;
  logic [3:0]       frame_or;

  logic [15:0]      dirty_any;
  logic [15:0]      movable;
  logic [15:0]      clean;
  logic [15:0]      unused_frame;
  logic             any_unused;
  logic             any_clean;
  logic [3:0]       unused_first;
  logic [3:0]       clean_oldest;
  logic [3:0]       movable_oldest;
  logic             any_slot_free;
  logic [1:0]       slot_free_first;

  logic             evict_valid_q;
  logic [3:0]       evict_frame_q;
  logic             victim_valid_q;
  logic [3:0]       victim_frame_q;

  logic [15:0]      dirty_frame_hot;
  logic [15:0]      dirty_clear;
  logic [31:0]      dirty_line_hot;
  logic [15:0]      dirty_set_q;
  logic [15:0]      dirty_clear_q;
  logic [31:0]      dirty_line_q;
  logic [31:0]      dirty_next [16];
  logic [15:0]      dirty_any_q;

  logic             touch_q;
  logic [3:0]       touch_frame_q;

  // oldest frame of a set, as a one-hot vector
  function automatic logic [15:0] oldest_of(input logic [15:0] set, input logic [255:0] older);
    logic [15:0] pick;
    for (int i = 0; i < 16; i++) begin
      pick[i] = set[i];
      for (int j = 0; j < 16; j++) begin
        if (j != i) begin
          pick[i] = pick[i] & (~set[j] | older[16*i + j]);
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  logic [255:0] older;
  logic [15:0]  clean_pick;
  logic [15:0]  movable_pick;

  // older[16*i + j] is set when frame i was used less recently than frame j
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i < j) begin
          older[16*i + j] = age[i][j];
        end else if (i > j) begin
          older[16*i + j] = ~age[j][i];
        end else begin
          older[16*i + j] = 1'b0;
        end
      end
    end
  end

  // lookup
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_match[i] = valid[i] & ~pinned[i] & (lpn[i] == look_lpn);
    end
    for (int s = 0; s < 4; s++) begin
      slot_match[s] = slot_valid[s] & (slot_lpn_q[s] == look_lpn);
    end
  end

  always_comb begin
    frame_or = 4'd0;
    for (int i = 0; i < 16; i++) begin
      frame_or = frame_or | ({4{entry_match[i]}} & 4'(i));
    end
    for (int s = 0; s < 4; s++) begin
      frame_or = frame_or | ({4{slot_match[s]}} & slot_frame_q[s]);
    end
  end

  assign look_hit = (|entry_match) | (|slot_match);
  assign look_frame = frame_or;
  assign look_filling = |(entry_match & filling);

  // victim candidates
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dirty_any[i] = dirty_any_q[i] | dirty_set_q[i];
      movable[i] = valid[i] & ~filling[i] & ~pinned[i] & ~frame_busy[i];
      clean[i] = movable[i] & ~dirty_any[i];
      unused_frame[i] = ~valid[i];
    end
  end

  always_comb begin
    unused_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (unused_frame[i]) begin
        unused_first = 4'(i);
      end
    end
  end

  always_comb begin
    slot_free_first = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        slot_free_first = 2'(s);
      end
    end
  end

  assign any_unused = |unused_frame;
  assign any_clean = |clean;
  assign any_slot_free = ~&slot_valid;
  assign clean_pick = oldest_of(clean, older);
  assign movable_pick = oldest_of(movable, older);
  assign clean_oldest = encode16(clean_pick);
  assign movable_oldest = encode16(movable_pick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_valid_q <= 1'b0;
      victim_frame_q <= 4'd0;
      evict_valid_q <= 1'b0;
      evict_frame_q <= 4'd0;
    end else begin
      victim_valid_q <= any_unused | any_clean;
      victim_frame_q <= any_unused ? unused_first : clean_oldest;
      evict_valid_q <= ~any_unused & (|(movable_pick & dirty_any)) & any_slot_free;
      evict_frame_q <= movable_oldest;
    end
  end

  // the candidates are one cycle old, so they are checked again in the commit cycle
  assign victim_valid = victim_valid_q;
  assign victim_frame = victim_frame_q;
  assign victim_ok = victim_valid_q & (unused_frame[victim_frame_q] | clean[victim_frame_q]);
  assign evict_valid = evict_valid_q;
  assign evict_ok = evict_valid_q & movable[evict_frame_q] & dirty_any[evict_frame_q] & any_slot_free;

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 16'd0;
      filling <= 16'd0;
      pinned <= 16'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (fill_start && victim_frame_q == 4'(i)) begin
          valid[i] <= 1'b1;
          filling[i] <= 1'b1;
        end else if (fill_end && fill_frame == 4'(i)) begin
          filling[i] <= 1'b0;
        end
        if (wb_start && evict_frame_q == 4'(i)) begin
          pinned[i] <= 1'b1;
        end else if (slot_end && slot_frame_q[slot_end_index] == 4'(i)) begin
          pinned[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        lpn[i] <= 12'd0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (fill_start && victim_frame_q == 4'(i)) begin
          lpn[i] <= fill_lpn;
        end
      end
    end
  end

  // dirty lines: a set in the same cycle as a clear wins
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dirty_frame_hot[i] = dirty_set & (dirty_frame == 4'(i));
      dirty_clear[i] = (fill_start & (victim_frame_q == 4'(i))) | (wb_start & (evict_frame_q == 4'(i)));
    end
    for (int l = 0; l < 32; l++) begin
      dirty_line_hot[l] = dirty_line == 5'(l);
    end
  end

  // the bitmaps take every set and clear one cycle late, so that the 512 flops load from
  // registers. a set still waiting here counts in dirty_any, so a line just written is never
  // taken for a clean victim. a waiting clear needs no bypass, because its frame has just
  // become filling or pinned and cannot be moved.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_set_q <= 16'd0;
      dirty_clear_q <= 16'd0;
      dirty_line_q <= 32'd0;
    end else begin
      dirty_set_q <= dirty_frame_hot;
      dirty_clear_q <= dirty_clear;
      dirty_line_q <= dirty_line_hot;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dirty_next[i] = dirty[i];
      if (dirty_set_q[i] || dirty_clear_q[i]) begin
        dirty_next[i] = ({32{~dirty_clear_q[i]}} & dirty[i]) | ({32{dirty_set_q[i]}} & dirty_line_q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        dirty[i] <= 32'd0;
      end
      dirty_any_q <= 16'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        dirty[i] <= dirty_next[i];
        dirty_any_q[i] <= |dirty_next[i];
      end
    end
  end

  // recency, applied one cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touch_q <= 1'b0;
      touch_frame_q <= 4'd0;
    end else begin
      touch_q <= touch_valid | fill_start;
      touch_frame_q <= fill_start ? victim_frame_q : touch_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          age[i][j] <= i < j;
        end
      end
    end else if (touch_q) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (i < j && touch_frame_q == 4'(i)) begin
            age[i][j] <= 1'b0;
          end else if (i < j && touch_frame_q == 4'(j)) begin
            age[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // write-back slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        slot_frame_q[s] <= 4'd0;
        slot_lpn_q[s] <= 12'd0;
        slot_page_q[s] <= 16'hFFFF;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (wb_start && slot_free_first == 2'(s)) begin
          slot_valid[s] <= 1'b1;
          slot_frame_q[s] <= evict_frame_q;
          slot_lpn_q[s] <= lpn[evict_frame_q];
          slot_page_q[s] <= 16'hFFFF;
        end else if (slot_end && slot_end_index == 2'(s)) begin
          slot_valid[s] <= 1'b0;
        end
        if (slot_page_set && slot_page_index == 2'(s)) begin
          slot_page_q[s] <= slot_page_in;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_frame[4*s +: 4] = slot_frame_q[s];
      slot_lpn[12*s +: 12] = slot_lpn_q[s];
      slot_page[16*s +: 16] = slot_page_q[s];
    end
  end

endmodule
