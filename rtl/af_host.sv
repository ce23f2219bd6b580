module af_host (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        host_ce_n,
  input  logic        host_adv_n,
  input  logic        host_we_n,
  input  logic        host_oe_n,
  input  logic [5:0]  host_a,
  input  logic [15:0] host_ad_in,
  input  logic [1:0]  host_be_n,
  output logic [15:0] host_ad_out,
  output logic        host_ad_oe,
  output logic        host_wait,
  output logic        push_valid,
  input  logic        push_ready,
  output logic        push_write,
  output logic [19:0] push_addr,
  output logic [63:0] push_data,
  output logic [7:0]  push_mask,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,
  input  logic        credit_avail,
  output logic        credit_take,
  input  logic        core_ready
);

  logic        burst;
  logic        reading;
  logic [21:0] word_addr;
  logic        wait_q;
  logic        drive_q;
  logic [15:0] out_word;
  logic        pend_valid;
  logic [19:0] pend_chunk;
  logic [63:0] pend_data;
  logic [7:0]  pend_mask;
  logic [2:0]  in_flight;
  logic        held_valid;
  logic [21:0] held_addr;
  logic [15:0] held_word;
  logic [1:0]  held_be_n;
  logic        wanted;
  logic        need_read;
  logic        have_data;

  // bus events at this edge
  logic        addr_phase;
  logic        beat;
  logic        read_beat;
  logic        write_beat;
  logic        burst_next;
  logic        reading_next;
  logic [21:0] addr_next;
  logic [19:0] chunk_next;

  assign addr_phase = ~burst & ~host_ce_n & ~host_adv_n;
  assign beat = burst & ~host_ce_n & ~wait_q;
  assign read_beat = beat & reading;
  assign write_beat = beat & ~reading;
  assign burst_next = addr_phase | (burst & ~host_ce_n);
  assign reading_next = addr_phase ? host_we_n : reading;

  always_comb begin
    if (addr_phase) begin
      addr_next = {host_a, host_ad_in};
    end else if (beat) begin
      addr_next = word_addr + 22'd1;
    end else begin
      addr_next = word_addr;
    end
  end

  assign chunk_next = addr_next[21:2];

  // read requests
  logic read_want;
  logic read_push;
  logic chunk_end;
  logic rsp_mine;

  // the next chunk is asked for at the edge after the last beat of a chunk, once the burst
  // is seen to go on. a request made at the beat itself would be stale whenever the burst
  // stops there, and a stale request ahead in the queue delays the next read hit.
  assign chunk_end = read_beat & (word_addr[1:0] == 2'b11);
  assign read_want = (addr_phase & host_we_n) | (burst & reading & ~host_ce_n & need_read);
  // one read at a time: responses of back-to-back pops would come closer than the toggle
  // crossing into hclk can follow, so a read after an abandoned one waits for its answer
  assign read_push = read_want & core_ready & push_ready & (in_flight == 3'd0) & ~held_valid;

  // responses come back in request order. only the newest request of the running burst is
  // wanted, and a response is that one when it is the last still in flight.
  assign rsp_mine = rsp_valid & wanted & (in_flight == 3'd1);

  // pending write chunk
  logic pend_open;
  logic write_go;
  logic write_cross;
  logic write_push;
  logic write_taken;
  logic hold_beat;
  logic held_release;
  logic chunk_load;
  logic [21:0] load_addr;
  logic [15:0] load_word;
  logic [1:0]  load_be_n;
  logic [7:0] beat_mask;
  logic fresh_chunk;

  assign pend_open = burst & ~reading & (pend_chunk == word_addr[21:2]);
  assign write_go = core_ready & credit_avail & push_ready & (in_flight == 3'd0) & (held_valid | (~(burst & reading) & ~read_want & ~pend_open));
  assign write_cross = write_beat & (pend_chunk != word_addr[21:2]);
  assign write_push = pend_valid & (write_cross | write_go);
  assign write_taken = write_push & push_ready;

  // a clk reset between the wait decision for a beat into the next chunk and that beat closes
  // the queue, so the pending chunk stays and the beat is held beside it until the chunk has gone.
  assign hold_beat = write_push & ~push_ready & (host_be_n != 2'b11);
  assign held_release = held_valid & write_taken;

  // chunk bytes from the bus or from the held beat
  assign chunk_load = (write_beat & (host_be_n != 2'b11) & ~hold_beat) | held_release;
  assign load_addr = held_valid ? held_addr : word_addr;
  assign load_word = held_valid ? held_word : host_ad_in;
  assign load_be_n = held_valid ? held_be_n : host_be_n;
  assign fresh_chunk = ~pend_valid | (pend_chunk != load_addr[21:2]);

  assign beat_mask = {6'd0, ~load_be_n} << {load_addr[1:0], 1'b0};

  // queue push
  assign push_valid = read_push | write_push;
  assign push_write = write_push;
  assign push_addr = write_push ? pend_chunk : chunk_next;
  assign push_data = pend_data;
  assign push_mask = pend_mask;
  assign credit_take = write_taken;

  // next register values used by the wait decision
  logic [2:0]  in_flight_next;
  logic        have_data_next;
  logic        pend_valid_next;
  logic [19:0] pend_chunk_next;
  logic        held_valid_next;

  always_comb begin
    if (!core_ready) begin
      in_flight_next = 3'd0;
    end else begin
      in_flight_next = in_flight + {2'd0, read_push} - {2'd0, rsp_valid & (in_flight != 3'd0)};
    end
  end

  assign have_data_next = core_ready & burst_next & reading_next & ~addr_phase & ((have_data & ~chunk_end) | rsp_mine);

  assign pend_valid_next = (pend_valid & ~write_taken) | chunk_load;
  assign pend_chunk_next = chunk_load ? load_addr[21:2] : pend_chunk;
  assign held_valid_next = hold_beat | (held_valid & ~held_release);

  // the beat after a chunk change can be taken at once when the old chunk is sure to be
  // pushed at that edge: a credit and queue room now, and no push now to use them up.
  logic push_sure;
  logic write_ok_next;
  logic wait_next;

  assign push_sure = credit_avail & push_ready & ~push_valid & (in_flight_next == 3'd0);
  assign write_ok_next = ~held_valid_next & (~pend_valid_next | (pend_chunk_next == chunk_next) | push_sure);

  always_comb begin
    if (!burst_next) begin
      wait_next = ~host_ce_n;
    end else if (reading_next) begin
      wait_next = ~have_data_next;
    end else begin
      wait_next = ~(core_ready & write_ok_next);
    end
  end

  // read word with the pending write bytes laid over it
  logic [1:0]  word_index;
  logic [15:0] core_word;
  logic [15:0] pend_word;
  logic [1:0]  pend_bytes;
  logic        pend_hit;
  logic [15:0] read_word;

  assign word_index = addr_next[1:0];
  assign core_word = rsp_data[{word_index, 4'd0} +: 16];
  assign pend_word = pend_data[{word_index, 4'd0} +: 16];
  assign pend_bytes = pend_mask[{word_index, 1'b0} +: 2];
  assign pend_hit = pend_valid & (pend_chunk == chunk_next);
  assign read_word[15:8] = (pend_hit & pend_bytes[1]) ? pend_word[15:8] : core_word[15:8];
  assign read_word[7:0] = (pend_hit & pend_bytes[0]) ? pend_word[7:0] : core_word[7:0];

  // bus state
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      burst <= 1'b0;
      reading <= 1'b0;
      word_addr <= 22'd0;
      wait_q <= 1'b1;
      drive_q <= 1'b0;
      out_word <= 16'd0;
    end else begin
      burst <= burst_next;
      reading <= reading_next;
      word_addr <= addr_next;
      wait_q <= wait_next;
      drive_q <= burst & reading & ~host_ce_n & ~host_oe_n;
      if (have_data_next) begin
        out_word <= read_word;
      end
    end
  end

  // read tracking
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      wanted <= 1'b0;
      need_read <= 1'b0;
      have_data <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      wanted <= core_ready & burst_next & (read_push | (wanted & ~rsp_mine));
      need_read <= burst_next & reading_next & ((read_want & ~read_push) | chunk_end | (~core_ready & (wanted | have_data)));
      have_data <= have_data_next;
    end
  end

  // pending chunk
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_chunk <= 20'd0;
      pend_mask <= 8'd0;
    end else begin
      pend_valid <= pend_valid_next;
      pend_chunk <= pend_chunk_next;
      if (chunk_load) begin
        pend_mask <= fresh_chunk ? beat_mask : (pend_mask | beat_mask);
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (chunk_load) begin
      for (int b = 0; b < 8; b++) begin
        if (beat_mask[b]) begin
          pend_data[8*b +: 8] <= load_word[8*(b%2) +: 8];
        end
      end
    end
  end

  // held beat
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (hold_beat) begin
      held_addr <= word_addr;
      held_word <= host_ad_in;
      held_be_n <= host_be_n;
    end
  end

  assign host_ad_out = out_word;
  assign host_ad_oe = drive_q;
  assign host_wait = wait_q;

endmodule
