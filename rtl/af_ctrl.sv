module af_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // request head from the host crossing
  input  logic         req_valid,
  output logic         req_pop,
  input  logic         req_write,
  input  logic [19:0]  req_addr,
  input  logic [63:0]  req_data,
  input  logic [7:0]   req_mask,
  output logic         credit_return,
  output logic         core_ready,

  // nand sequencer
  input  logic         init_done,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_op,
  output logic [15:0]  cmd_page,
  output logic [47:0]  cmd_spare,
  input  logic         done,
  input  logic         fail,
  input  logic [47:0]  spare_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  output logic         wb_valid,
  input  logic         wb_take,

  // free list
  input  logic         fl_valid,
  input  logic [15:0]  fl_page,
  output logic         fl_pop,
  input  logic [7:0]   reject_count,

  // ring requests
  input  logic         creq_toggle,
  input  logic [2:0]   creq_op,
  input  logic [11:0]  creq_lpn,
  input  logic [47:0]  creq_data,
  output logic         cack_toggle,
  output logic [47:0]  cack_data,

  // page map
  input  logic         map_sweep_done,
  output logic         map_req_valid,
  input  logic         map_req_ready,
  output logic         map_req_write,
  output logic [11:0]  map_req_lpn,
  output logic [15:0]  map_req_data,
  input  logic         map_rsp_valid,
  input  logic [15:0]  map_rsp_data,

  // store
  input  logic         half_writes,
  output logic         port_read,
  output logic         port_line_read,
  output logic         port_write,
  output logic         port_half,
  output logic [8:0]   port_addr,
  output logic [2:0]   port_word,
  output logic         port_fill,
  output logic         port_slot,
  output logic [511:0] wcb_data,
  output logic [63:0]  wcb_mask,
  output logic [63:0]  ovl_data,
  output logic [7:0]   ovl_mask,
  output logic         fill_take,
  output logic [5:0]   fill_index,
  output logic         fill_ones,
  input  logic         line_loaded,
  output logic         wb_load,
  output logic         wb_select,
  output logic         wb_load_next
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_VICTIM,
    FILL_COMMIT,
    FILL_MAP,
    FILL_MAP_WAIT,
    FILL_CMD,
    FILL_STREAM
  } fill_state_t;

  typedef enum logic [3:0] {
    WB_IDLE,
    WB_PAGE,
    WB_LOAD,
    WB_CMD,
    WB_STREAM,
    WB_FAILED,
    WB_MAP_READ,
    WB_MAP_WAIT,
    WB_MAP_WRITE,
    WB_RETIRE
  } wb_state_t;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_RUN,
    RING_MAP,
    RING_MAP_WAIT,
    RING_NAND,
    RING_NAND_WAIT,
    RING_ACK
  } ring_state_t;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_FILL = 2'd1;
  localparam logic [1:0] OWNER_WB = 2'd2;
  localparam logic [1:0] OWNER_RING = 2'd3;

  fill_state_t fill_state;
  wb_state_t   wb_state;
  ring_state_t ring_state;

  // head fields
  logic [11:0] head_lpn;
  logic [4:0]  head_line;
  logic [2:0]  head_word;
  logic [16:0] head_line_addr;

  // lookup results
  logic        look_hit;
  logic [3:0]  look_frame;
  logic        look_filling;
  logic [1:0]  look_match;
  logic        line_landed;
  logic        hit_ready;
  logic        head_valid;
  logic        read_go;
  logic        read_miss;
  logic        write_room;
  logic        write_block;
  logic        write_go;
  logic        write_index;

  // write-combining entries
  logic [1:0]  entry_valid;
  logic [1:0]  entry_ready;
  logic [1:0]  entry_need_fill;
  logic [33:0] entry_line_flat;
  logic [7:0]  entry_frame_flat;
  logic [16:0] entry_line [2];
  logic [3:0]  entry_frame [2];
  logic [15:0] frame_busy;
  logic [1:0]  release_entry;
  logic        drain_index;
  logic        drain_valid;
  logic        drain_index_q;
  logic        drain_valid_q;
  logic [15:0] overlay_select;
  logic [8:0]  port_addr_next;
  logic [1:0]  free_entries;
  logic [1:0]  credit_count;

  // line writer
  logic        lw_busy;
  logic        lw_fill;
  logic        lw_entry;
  logic [3:0]  lw_frame;
  logic [16:0] lw_line;
  logic        lw_half;
  logic        lw_grant;
  logic        lw_last;
  logic [1:0]  merge_hit;
  logic        fill_line_ready;
  logic [1:0]  entry_flush;

  // fill
  logic [11:0] fill_lpn;
  logic [3:0]  fill_frame;
  logic [15:0] fill_page;
  logic [5:0]  fill_landed;
  logic [5:0]  fill_count;
  logic        fill_full;
  logic        fill_erased;
  logic        fill_nand_done;
  logic        fill_complete;
  logic        fill_start;
  logic        fill_end;
  logic        fill_claim;

  // directory victim and slots
  logic        victim_valid;
  logic        victim_ok;
  logic [3:0]  victim_frame;
  logic        evict_valid;
  logic        evict_ok;
  logic        wb_start;
  logic [3:0]  slot_valid;
  logic [15:0] slot_frame_flat;
  logic [47:0] slot_lpn_flat;
  logic [63:0] slot_page_flat;
  logic        slot_page_set;
  logic        slot_end;

  // write-back
  logic [1:0]  wb_slot;
  logic [1:0]  wb_first_slot;
  logic [3:0]  wb_frame;
  logic [11:0] wb_lpn;
  logic [15:0] wb_page;
  logic [5:0]  wb_read_line;
  logic [5:0]  wb_send_line;
  logic [5:0]  wb_byte_count;
  logic [1:0]  wb_full;
  logic        wb_inflight;
  logic        wb_reading;
  logic        wb_read_want;
  logic        wb_read_go;
  logic        wb_send;
  logic        wb_send_next;
  logic        wb_stream_next;
  logic        wb_full_next;
  logic [15:0] wb_old_page;
  logic [31:0] sequence_number;

  // nand arbitration
  logic [1:0]  nand_owner;
  logic        nand_sent;
  logic        nand_free;
  logic        grant_fill;
  logic        grant_wb;
  logic        grant_ring;
  logic        done_fill;
  logic        done_wb;
  logic        done_ring;

  // map arbitration
  logic [1:0]  map_owner;
  logic        map_fill;
  logic        map_wb;
  logic        map_ring;
  logic        map_accept;

  // retired pages
  logic [15:0] retired_mem [8];
  logic [2:0]  retired_wr;
  logic [2:0]  retired_rd;
  logic [3:0]  retired_count;
  logic        retired_push;
  logic [15:0] retired_page;
  logic        retired_pop;
  logic        retired_room;
  logic        retired_any;

  // ring agent
  logic        creq_seen;
  logic [2:0]  ring_op;
  logic [11:0] ring_lpn;
  logic [31:0] ring_data;
  logic        map_restored;
  logic        erase_fail;
  logic [47:0] status_word;

  // lookup
  assign head_lpn = req_addr[19:8];
  assign head_line = req_addr[7:3];
  assign head_word = req_addr[2:0];
  assign head_line_addr = req_addr[19:3];

  af_dir u_dir (
    .clk             (clk),
    .rst_n           (rst_n),
    .look_lpn        (head_lpn),
    .look_hit        (look_hit),
    .look_frame      (look_frame),
    .look_filling    (look_filling),
    .touch_valid     (req_pop & look_hit),
    .touch_frame     (look_frame),
    .fill_start      (fill_start),
    .fill_lpn        (fill_lpn),
    .fill_end        (fill_end),
    .fill_frame      (fill_frame),
    .dirty_set       (lw_last & (~lw_fill | (|merge_hit))),
    .dirty_frame     (lw_frame),
    .dirty_line      (lw_line[4:0]),
    .frame_busy      (frame_busy),
    .victim_valid    (victim_valid),
    .victim_ok       (victim_ok),
    .victim_frame    (victim_frame),
    .evict_valid     (evict_valid),
    .evict_ok        (evict_ok),
    .wb_start        (wb_start),
    .slot_page_set   (slot_page_set),
    .slot_page_index (wb_slot),
    .slot_page_in    (fl_page),
    .slot_end        (slot_end),
    .slot_end_index  (wb_slot),
    .slot_valid      (slot_valid),
    .slot_frame      (slot_frame_flat),
    .slot_lpn        (slot_lpn_flat),
    .slot_page       (slot_page_flat)
  );

  af_wcb u_wcb (
    .clk             (clk),
    .rst_n           (rst_n),
    .look_line       (head_line_addr),
    .look_match      (look_match),
    .write_en        (write_go),
    .write_index     (write_index),
    .write_alloc     (~|look_match),
    .write_ready     (hit_ready),
    .write_frame     (look_frame),
    .write_need_fill (~look_hit),
    .write_word      (head_word),
    .write_data      (req_data),
    .write_mask      (req_mask),
    .overlay_select  (overlay_select),
    .overlay_data    (ovl_data),
    .overlay_mask    (ovl_mask),
    .release_entry   (release_entry),
    .fill_claim      (fill_claim),
    .fill_lpn        (fill_lpn),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry_need_fill (entry_need_fill),
    .entry_line      (entry_line_flat),
    .entry_frame     (entry_frame_flat),
    .frame_busy      (frame_busy),
    .drain_index     (drain_index_q),
    .drain_valid     (drain_valid_q),
    .drain_data      (wcb_data),
    .drain_mask      (wcb_mask)
  );

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_line[e] = entry_line_flat[17*e +: 17];
      entry_frame[e] = entry_frame_flat[4*e +: 4];
    end
  end

  // a read goes once its line has landed, a write once an entry matches or is free
  assign line_landed = {1'b0, head_line} < fill_landed;
  assign hit_ready = look_hit & (~look_filling | line_landed);
  assign head_valid = req_valid & core_ready;
  assign read_go = head_valid & ~req_write & hit_ready;
  assign read_miss = head_valid & ~req_write & ~look_hit;

  // a write to the line being written to the banks waits, so its bytes are not lost with the entry
  assign write_room = (|look_match) | ~&entry_valid;
  assign write_block = (lw_busy & (lw_line == head_line_addr)) | ~write_room | (fill_state == FILL_COMMIT);
  assign write_go = head_valid & req_write & ~write_block;
  assign write_index = (|look_match) ? look_match[1] : entry_valid[0];
  assign req_pop = read_go | write_go;

  // credits
  assign free_entries = {1'b0, ~entry_valid[0]} + {1'b0, ~entry_valid[1]};
  assign credit_return = core_ready & (free_entries > credit_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= 2'd0;
    end else begin
      credit_count <= credit_count + {1'b0, credit_return} - {1'b0, write_go};
    end
  end

  // line writer, fill lines ahead of flushes
  assign fill_line_ready = (fill_state == FILL_STREAM) & fill_full;
  assign entry_flush = entry_valid & entry_ready;
  assign lw_grant = lw_busy & ~read_go;
  assign lw_last = lw_grant & (~half_writes | lw_half);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      merge_hit[e] = entry_valid[e] & ~entry_ready[e] & (entry_line[e] == lw_line);
    end
  end

  assign drain_index = lw_fill ? merge_hit[1] : lw_entry;
  assign drain_valid = lw_fill ? |merge_hit : 1'b1;

  always_comb begin
    release_entry = 2'b00;
    if (lw_last) begin
      if (lw_fill) begin
        release_entry = merge_hit;
      end else begin
        release_entry[lw_entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lw_busy <= 1'b0;
      lw_fill <= 1'b0;
      lw_entry <= 1'b0;
      lw_frame <= 4'd0;
      lw_line <= 17'd0;
      lw_half <= 1'b0;
    end else if (!lw_busy) begin
      if (fill_line_ready) begin
        lw_busy <= 1'b1;
        lw_fill <= 1'b1;
        lw_frame <= fill_frame;
        lw_line <= {fill_lpn, fill_landed[4:0]};
      end else if (|entry_flush) begin
        lw_busy <= 1'b1;
        lw_fill <= 1'b0;
        lw_entry <= ~entry_flush[0];
        lw_frame <= entry_flush[0] ? entry_frame[0] : entry_frame[1];
        lw_line <= entry_flush[0] ? entry_line[0] : entry_line[1];
      end
    end else if (lw_grant) begin
      if (lw_last) begin
        lw_busy <= 1'b0;
        lw_half <= 1'b0;
      end else begin
        lw_half <= 1'b1;
      end
    end
  end

  // fill
  assign fill_complete = fill_landed[5] & (fill_erased | fill_nand_done);
  assign fill_start = (fill_state == FILL_COMMIT) & victim_ok;
  assign fill_claim = fill_start;
  assign wb_start = (fill_state == FILL_COMMIT) & evict_ok;
  assign fill_end = (fill_state == FILL_STREAM) & fill_complete;
  assign fill_ready = (fill_state == FILL_STREAM) & (nand_owner == OWNER_FILL) & ~fill_erased & ~fill_full & ~fill_landed[5];
  assign fill_take = fill_valid & fill_ready;
  assign fill_index = fill_count;
  assign fill_ones = (fill_state == FILL_MAP_WAIT) & map_rsp_valid & (map_owner == OWNER_FILL) & (map_rsp_data == 16'hFFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_lpn <= 12'd0;
      fill_frame <= 4'd0;
      fill_page <= 16'hFFFF;
      fill_erased <= 1'b0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (read_miss) begin
            fill_lpn <= head_lpn;
            fill_state <= FILL_VICTIM;
          end else if (entry_need_fill[0]) begin
            fill_lpn <= entry_line[0][16:5];
            fill_state <= FILL_VICTIM;
          end else if (entry_need_fill[1]) begin
            fill_lpn <= entry_line[1][16:5];
            fill_state <= FILL_VICTIM;
          end
        end
        FILL_VICTIM: begin
          if (victim_valid || evict_valid) begin
            fill_state <= FILL_COMMIT;
          end
        end
        FILL_COMMIT: begin
          if (victim_ok) begin
            fill_frame <= victim_frame;
            fill_erased <= 1'b0;
            fill_state <= FILL_MAP;
          end else begin
            fill_state <= FILL_VICTIM;
          end
        end
        FILL_MAP: begin
          if (map_accept && map_fill) begin
            fill_state <= FILL_MAP_WAIT;
          end
        end
        FILL_MAP_WAIT: begin
          if (map_rsp_valid && map_owner == OWNER_FILL) begin
            fill_page <= map_rsp_data;
            if (map_rsp_data == 16'hFFFF) begin
              fill_erased <= 1'b1;
              fill_state <= FILL_STREAM;
            end else begin
              fill_state <= FILL_CMD;
            end
          end
        end
        FILL_CMD: begin
          if (grant_fill) begin
            fill_state <= FILL_STREAM;
          end
        end
        FILL_STREAM: begin
          if (fill_complete) begin
            fill_state <= FILL_IDLE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  // fill line assembly and landing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_landed <= 6'd0;
      fill_count <= 6'd0;
      fill_full <= 1'b0;
      fill_nand_done <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_landed <= 6'd0;
        fill_count <= 6'd0;
        fill_full <= 1'b0;
        fill_nand_done <= 1'b0;
      end else begin
        if (fill_ones) begin
          fill_full <= 1'b1;
        end else if (fill_take) begin
          fill_count <= fill_count + 6'd1;
          if (fill_count == 6'd63) begin
            fill_full <= 1'b1;
          end
        end else if (lw_last && lw_fill) begin
          fill_full <= fill_erased & (fill_landed != 6'd31);
        end
        if (lw_last && lw_fill) begin
          fill_landed <= fill_landed + 6'd1;
        end
        if (done_fill) begin
          fill_nand_done <= 1'b1;
        end
      end
    end
  end

  // write-back engine, one slot at a time
  always_comb begin
    wb_first_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_valid[s]) begin
        wb_first_slot = 2'(s);
      end
    end
  end

  assign wb_frame = slot_frame_flat[4*wb_slot +: 4];
  assign wb_lpn = slot_lpn_flat[12*wb_slot +: 12];
  assign wb_page = slot_page_flat[16*wb_slot +: 16];

  assign wb_reading = (wb_state == WB_LOAD) | (wb_state == WB_CMD) | (wb_state == WB_STREAM);
  assign wb_read_want = wb_reading & ~wb_read_line[5] & ~wb_inflight & ~wb_full[wb_read_line[0]];
  assign wb_read_go = wb_read_want & ~read_go & ~lw_busy;
  // the byte for af_nand leaves through a register in the store that is refilled only when
  // empty, so no path runs from wb_take to the line registers. one byte every two cycles
  // stays ahead of the sequencer, which sends one every three.
  // the send is decided a cycle ahead, so that the store registers its shift selects from the
  // same decision. a send never follows a send, so the line and the count hold over the
  // cycle before one.
  assign wb_stream_next = ((wb_state == WB_CMD) & grant_wb) | ((wb_state == WB_STREAM) & ~done_wb);
  assign wb_full_next = wb_full[wb_send_line[0]] | (line_loaded & (wb_read_line[0] != wb_send_line[0]));
  assign wb_send_next = ~wb_send & wb_stream_next & ~wb_send_line[5] & wb_full_next & (~wb_valid | wb_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_send <= 1'b0;
    end else begin
      wb_send <= wb_send_next;
    end
  end

  assign wb_load = wb_send;
  assign wb_select = wb_send_line[0];
  assign wb_load_next = wb_send_next;

  assign fl_pop = (wb_state == WB_PAGE) & fl_valid;
  assign slot_page_set = fl_pop;
  assign slot_end = (wb_state == WB_RETIRE) & ((wb_old_page == 16'hFFFF) | retired_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_state <= WB_IDLE;
      wb_slot <= 2'd0;
      wb_old_page <= 16'hFFFF;
    end else begin
      case (wb_state)
        WB_IDLE: begin
          if (|slot_valid) begin
            wb_slot <= wb_first_slot;
            wb_state <= WB_PAGE;
          end
        end
        WB_PAGE: begin
          if (fl_valid) begin
            wb_state <= WB_LOAD;
          end
        end
        WB_LOAD: begin
          if (wb_full[0]) begin
            wb_state <= WB_CMD;
          end
        end
        WB_CMD: begin
          if (grant_wb) begin
            wb_state <= WB_STREAM;
          end
        end
        WB_STREAM: begin
          if (done_wb && fail) begin
            wb_state <= WB_FAILED;
          end else if (done_wb) begin
            wb_state <= WB_MAP_READ;
          end
        end
        WB_FAILED: begin
          if (retired_room) begin
            wb_state <= WB_PAGE;
          end
        end
        WB_MAP_READ: begin
          if (map_accept && map_wb) begin
            wb_state <= WB_MAP_WAIT;
          end
        end
        WB_MAP_WAIT: begin
          if (map_rsp_valid && map_owner == OWNER_WB) begin
            wb_old_page <= map_rsp_data;
            wb_state <= WB_MAP_WRITE;
          end
        end
        WB_MAP_WRITE: begin
          if (map_accept && map_wb) begin
            wb_state <= WB_RETIRE;
          end
        end
        WB_RETIRE: begin
          if (slot_end) begin
            wb_state <= WB_IDLE;
          end
        end
        default: begin
          wb_state <= WB_IDLE;
        end
      endcase
    end
  end

  // write-back line reads into the ping-pong pair and byte serializer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_read_line <= 6'd0;
      wb_send_line <= 6'd0;
      wb_byte_count <= 6'd0;
      wb_full <= 2'b00;
      wb_inflight <= 1'b0;
      wb_valid <= 1'b0;
    end else if (fl_pop) begin
      wb_read_line <= 6'd0;
      wb_send_line <= 6'd0;
      wb_byte_count <= 6'd0;
      wb_full <= 2'b00;
      wb_valid <= 1'b0;
    end else begin
      if (wb_send) begin
        wb_valid <= 1'b1;
      end else if (wb_take) begin
        wb_valid <= 1'b0;
      end
      if (wb_read_go) begin
        wb_inflight <= 1'b1;
        wb_read_line <= wb_read_line + 6'd1;
      end else if (line_loaded) begin
        wb_inflight <= 1'b0;
      end
      if (wb_send) begin
        wb_byte_count <= wb_byte_count + 6'd1;
        if (wb_byte_count == 6'd63) begin
          wb_send_line <= wb_send_line + 6'd1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (line_loaded && wb_read_line[0] != 1'(r)) begin
          wb_full[r] <= 1'b1;
        end else if (wb_send && wb_byte_count == 6'd63 && wb_send_line[0] == 1'(r)) begin
          wb_full[r] <= 1'b0;
        end
      end
    end
  end

  // nand order is fill, write-back, ring
  assign nand_free = (nand_owner == OWNER_NONE) & init_done;
  assign grant_fill = nand_free & (fill_state == FILL_CMD);
  assign grant_wb = nand_free & (fill_state != FILL_CMD) & (wb_state == WB_CMD);
  assign grant_ring = nand_free & (fill_state != FILL_CMD) & (wb_state != WB_CMD) & (ring_state == RING_NAND);
  assign done_fill = done & (nand_owner == OWNER_FILL);
  assign done_wb = done & (nand_owner == OWNER_WB);
  assign done_ring = done & (nand_owner == OWNER_RING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nand_owner <= OWNER_NONE;
      nand_sent <= 1'b0;
    end else if (done) begin
      nand_owner <= OWNER_NONE;
      nand_sent <= 1'b0;
    end else if (grant_fill) begin
      nand_owner <= OWNER_FILL;
    end else if (grant_wb) begin
      nand_owner <= OWNER_WB;
    end else if (grant_ring) begin
      nand_owner <= OWNER_RING;
    end else if (cmd_valid && cmd_ready) begin
      nand_sent <= 1'b1;
    end
  end

  assign cmd_valid = (nand_owner != OWNER_NONE) & ~nand_sent;

  always_comb begin
    case (nand_owner)
      OWNER_FILL: begin
        cmd_op = 2'd0;
        cmd_page = fill_page;
      end
      OWNER_WB: begin
        cmd_op = 2'd1;
        cmd_page = wb_page;
      end
      default: begin
        cmd_op = ring_op[1:0];
        cmd_page = ring_data[15:0];
      end
    endcase
  end

  assign cmd_spare = {sequence_number, 4'hA, wb_lpn};

  // page map order is fill, write-back, ring
  assign map_fill = fill_state == FILL_MAP;
  assign map_wb = (wb_state == WB_MAP_READ) | (wb_state == WB_MAP_WRITE);
  assign map_ring = ring_state == RING_MAP;
  assign map_req_valid = map_fill | map_wb | map_ring;
  assign map_accept = map_req_valid & map_req_ready;

  always_comb begin
    if (map_fill) begin
      map_req_write = 1'b0;
      map_req_lpn = fill_lpn;
      map_req_data = wb_page;
    end else if (map_wb) begin
      map_req_write = wb_state == WB_MAP_WRITE;
      map_req_lpn = wb_lpn;
      map_req_data = wb_page;
    end else begin
      map_req_write = ring_op == 3'd1;
      map_req_lpn = ring_lpn;
      map_req_data = ring_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_owner <= OWNER_NONE;
    end else if (map_accept && !map_req_write) begin
      map_owner <= map_fill ? OWNER_FILL : (map_wb ? OWNER_WB : OWNER_RING);
    end
  end

  // sequence number for the spare bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 32'd0;
    end else if (ring_state == RING_RUN && ring_op == 3'd4) begin
      sequence_number <= ring_data[31:0];
    end else if (cmd_valid && cmd_ready && nand_owner == OWNER_WB) begin
      sequence_number <= sequence_number + 32'd1;
    end
  end

  // retired pages
  assign retired_room = ~retired_count[3];
  assign retired_any = |retired_count;
  assign retired_push = ((wb_state == WB_FAILED) & retired_room) | (slot_end & (wb_old_page != 16'hFFFF));
  assign retired_page = (wb_state == WB_FAILED) ? wb_page : wb_old_page;
  assign retired_pop = (ring_state == RING_RUN) & (ring_op == 3'd7) & retired_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired_wr <= 3'd0;
      retired_rd <= 3'd0;
      retired_count <= 4'd0;
    end else begin
      if (retired_push) begin
        retired_wr <= retired_wr + 3'd1;
      end
      if (retired_pop) begin
        retired_rd <= retired_rd + 3'd1;
      end
      retired_count <= retired_count + {3'd0, retired_push} - {3'd0, retired_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (retired_push) begin
      retired_mem[retired_wr] <= retired_page;
    end
  end

  // ring agent
  af_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_creq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (creq_toggle),
    .q     (creq_seen)
  );

  assign core_ready = map_sweep_done & map_restored;

  always_comb begin
    status_word = 48'd0;
    status_word[0] = map_sweep_done;
    status_word[1] = map_restored;
    status_word[2] = init_done;
    status_word[3] = erase_fail;
    status_word[4] = retired_any;
    status_word[15:8] = reject_count;
    status_word[31:28] = slot_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_state <= RING_IDLE;
      ring_op <= 3'd0;
      ring_lpn <= 12'd0;
      ring_data <= 32'd0;
      cack_toggle <= 1'b0;
      cack_data <= 48'd0;
      map_restored <= 1'b0;
      erase_fail <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (map_sweep_done && creq_seen != cack_toggle) begin
            ring_op <= creq_op;
            ring_lpn <= creq_lpn;
            ring_data <= creq_data[31:0];
            ring_state <= RING_RUN;
          end
        end
        RING_RUN: begin
          case (ring_op)
            3'd0, 3'd1: begin
              ring_state <= RING_MAP;
            end
            3'd2, 3'd3: begin
              ring_state <= RING_NAND;
            end
            3'd5: begin
              map_restored <= 1'b1;
              cack_data <= 48'd0;
              ring_state <= RING_ACK;
            end
            3'd6: begin
              cack_data <= status_word;
              ring_state <= RING_ACK;
            end
            3'd7: begin
              cack_data <= {31'd0, retired_any, retired_mem[retired_rd]};
              ring_state <= RING_ACK;
            end
            default: begin
              cack_data <= 48'd0;
              ring_state <= RING_ACK;
            end
          endcase
        end
        RING_MAP: begin
          if (map_accept && !map_fill && !map_wb) begin
            if (ring_op == 3'd1) begin
              cack_data <= 48'd0;
              ring_state <= RING_ACK;
            end else begin
              ring_state <= RING_MAP_WAIT;
            end
          end
        end
        RING_MAP_WAIT: begin
          if (map_rsp_valid && map_owner == OWNER_RING) begin
            cack_data <= {32'd0, map_rsp_data};
            ring_state <= RING_ACK;
          end
        end
        RING_NAND: begin
          if (grant_ring) begin
            ring_state <= RING_NAND_WAIT;
          end
        end
        RING_NAND_WAIT: begin
          if (done_ring) begin
            if (ring_op == 3'd2) begin
              erase_fail <= fail;
              cack_data <= {47'd0, fail};
            end else begin
              cack_data <= spare_data;
            end
            ring_state <= RING_ACK;
          end
        end
        RING_ACK: begin
          cack_toggle <= ~cack_toggle;
          ring_state <= RING_IDLE;
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // store port order is host read, line write, write-back read
  always_comb begin
    if (read_go) begin
      port_addr_next = {look_frame, head_line};
    end else if (lw_busy) begin
      port_addr_next = {lw_frame, lw_line[4:0]};
    end else begin
      port_addr_next = {wb_frame, wb_read_line[4:0]};
    end
  end

  // bank operation register: the registers at the eight banks load from it a cycle later,
  // so the wires across the die get a cycle of their own. every bank operation moves by the
  // same cycle, which keeps their order, and the overlay and line bytes are read with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_read <= 1'b0;
      port_write <= 1'b0;
      port_line_read <= 1'b0;
      port_half <= 1'b0;
      port_fill <= 1'b0;
      port_slot <= 1'b0;
      port_word <= 3'd0;
      port_addr <= 9'd0;
      drain_index_q <= 1'b0;
      drain_valid_q <= 1'b0;
      overlay_select <= 16'd0;
    end else begin
      port_read <= read_go;
      port_write <= lw_grant;
      port_line_read <= wb_read_go;
      port_half <= lw_half;
      port_fill <= lw_fill;
      port_slot <= wb_read_line[0];
      if (read_go) begin
        port_word <= head_word;
      end
      port_addr <= port_addr_next;
      drain_index_q <= drain_index;
      drain_valid_q <= drain_valid;
      for (int e = 0; e < 2; e++) begin
        for (int w = 0; w < 8; w++) begin
          overlay_select[8*e + w] <= read_go & look_match[e] & (head_word == 3'(w));
        end
      end
    end
  end

endmodule
