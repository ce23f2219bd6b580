module af_host_cdc (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic        push_write,
  input  logic [19:0] push_addr,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_mask,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  output logic        credit_avail,
  input  logic        credit_take,
  output logic        core_ready_h,
  output logic        req_valid,
  input  logic        req_pop,
  output logic        req_write,
  output logic [19:0] req_addr,
  output logic [63:0] req_data,
  output logic [7:0]  req_mask,
  input  logic        rsp_send,
  input  logic [63:0] rsp_word,
  input  logic        credit_return,
  input  logic        core_ready
);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    from_gray[2] = value[2];
    from_gray[1] = value[2] ^ value[1];
    from_gray[0] = value[2] ^ value[1] ^ value[0];
  endfunction

  // the peer's state is synchronized through a chain that either reset clears, so a reset
  // on one side closes the other side's port at once rather than two cycles later.
  logic link_rst_n;

  assign link_rst_n = hclk_rst_n & clk_rst_n;

  // hclk side start-up
  logic [1:0] host_start;
  logic       host_up;
  logic       core_live_q;
  logic       core_live_sync;
  logic [1:0] core_live_settle;
  logic       host_live;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      host_start <= 2'd0;
    end else begin
      host_start <= {host_start[0], 1'b1};
    end
  end

  assign host_up = host_start[1];

  af_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_core_live_sync (
    .clk   (hclk),
    .rst_n (link_rst_n),
    .d     (core_live_q),
    .q     (core_live_sync)
  );

  // two more cycles, so that a pointer moved before the flag has settled in its own synchronizer
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      core_live_settle <= 2'd0;
    end else begin
      core_live_settle <= {core_live_settle[0], core_live_sync};
    end
  end

  assign host_live = host_up & core_live_sync & core_live_settle[1];

  // clk side start-up
  logic [1:0] core_start;
  logic       core_up;
  logic       host_up_sync;
  logic [1:0] host_up_settle;
  logic       core_live;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      core_start <= 2'd0;
    end else begin
      core_start <= {core_start[0], 1'b1};
    end
  end

  assign core_up = core_start[1];

  af_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_host_up_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (host_up),
    .q     (host_up_sync)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      host_up_settle <= 2'd0;
    end else begin
      host_up_settle <= {host_up_settle[0], host_up_sync};
    end
  end

  // the hclk side waits for this flag, so it never pushes while the read pointer still follows
  assign core_live = core_up & host_up_sync & host_up_settle[1];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      core_live_q <= 1'b0;
    end else begin
      core_live_q <= core_live;
    end
  end

  // request queue storage
  logic [92:0] queue_entry [4];
  logic [2:0]  write_bin;
  logic [2:0]  write_gray;
  logic [2:0]  read_bin;
  logic [2:0]  read_gray;
  logic [2:0]  load_bin;
  logic [2:0]  load_gray;
  logic [2:0]  read_gray_h;
  logic [2:0]  write_gray_c;
  logic        queue_full;
  logic        push_take;
  logic        pop_take;
  logic        head_valid;
  logic        head_load;
  logic [20:0] head_entry;
  logic [92:0] head_slot;

  assign queue_full = write_gray == {~read_gray_h[2:1], read_gray_h[0]};
  assign push_ready = host_live & ~queue_full;
  assign push_take = push_valid & push_ready;

  always_ff @(posedge hclk) begin
    if (push_take) begin
      queue_entry[write_bin[1:0]] <= {push_write, push_addr, push_data, push_mask};
    end
  end

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      write_bin <= 3'd0;
      write_gray <= 3'd0;
    end else if (push_take) begin
      write_bin <= write_bin + 3'd1;
      write_gray <= to_gray(write_bin + 3'd1);
    end
  end

  af_sync #(
    .WIDTH       (3),
    .RESET_VALUE (0)
  ) u_read_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (read_gray),
    .q     (read_gray_h)
  );

  af_sync #(
    .WIDTH       (3),
    .RESET_VALUE (0)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (write_gray),
    .q     (write_gray_c)
  );

  // queue head
  // kind and address of the head are a register loaded from the storage, so the lookup
  // starts from flops. a slot is freed only when its entry is popped, so the hclk side still
  // sees four entries, and the bytes and mask, which only a write takes, are read from the
  // head's own slot.
  assign head_slot = queue_entry[read_bin[1:0]];
  assign req_valid = core_live & head_valid;
  assign {req_write, req_addr} = head_entry;
  assign req_data = head_slot[71:8];
  assign req_mask = head_slot[7:0];
  assign pop_take = req_pop & req_valid;
  assign head_load = core_live & (load_gray != write_gray_c) & (~head_valid | pop_take);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= queue_entry[load_bin[1:0]][92:72];
    end
  end

  // the read pointer alone follows the write pointer while either side is down, which
  // drops whatever the queue held. only one side adopts, so the two never chase each other.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      read_bin <= 3'd0;
      read_gray <= 3'd0;
      load_bin <= 3'd0;
      load_gray <= 3'd0;
      head_valid <= 1'b0;
    end else if (!core_live) begin
      read_bin <= from_gray(write_gray_c);
      read_gray <= write_gray_c;
      load_bin <= from_gray(write_gray_c);
      load_gray <= write_gray_c;
      head_valid <= 1'b0;
    end else begin
      if (pop_take) begin
        read_bin <= read_bin + 3'd1;
        read_gray <= to_gray(read_bin + 3'd1);
      end
      if (head_load) begin
        load_bin <= load_bin + 3'd1;
        load_gray <= to_gray(load_bin + 3'd1);
      end
      head_valid <= head_load | (head_valid & ~pop_take);
    end
  end

  // read response
  logic [63:0] rsp_hold;
  logic        rsp_toggle;
  logic        rsp_toggle_h;
  logic        rsp_seen;

  always_ff @(posedge clk) begin
    if (rsp_send) begin
      rsp_hold <= rsp_word;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      rsp_toggle <= 1'b0;
    end else if (rsp_send) begin
      rsp_toggle <= ~rsp_toggle;
    end
  end

  af_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_rsp_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (rsp_toggle),
    .q     (rsp_toggle_h)
  );

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      rsp_seen <= 1'b0;
    end else begin
      rsp_seen <= rsp_toggle_h;
    end
  end

  assign rsp_valid = host_live & (rsp_toggle_h ^ rsp_seen);
  assign rsp_data = rsp_hold;

  // write credits: returned and consumed counts in clk, taken count in hclk
  logic [2:0] returned_bin;
  logic [2:0] returned_gray;
  logic [2:0] consumed_bin;
  logic [2:0] consumed_gray;
  logic [2:0] returned_gray_h;
  logic [2:0] consumed_gray_h;
  logic [2:0] taken_bin;
  logic [2:0] taken_gray;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      returned_bin <= 3'd0;
      returned_gray <= 3'd0;
    end else if (credit_return) begin
      returned_bin <= returned_bin + 3'd1;
      returned_gray <= to_gray(returned_bin + 3'd1);
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      consumed_bin <= 3'd0;
      consumed_gray <= 3'd0;
    end else if (pop_take && req_write) begin
      consumed_bin <= consumed_bin + 3'd1;
      consumed_gray <= to_gray(consumed_bin + 3'd1);
    end
  end

  af_sync #(
    .WIDTH       (3),
    .RESET_VALUE (0)
  ) u_returned_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (returned_gray),
    .q     (returned_gray_h)
  );

  af_sync #(
    .WIDTH       (3),
    .RESET_VALUE (0)
  ) u_consumed_sync (
    .clk   (hclk),
    .rst_n (hclk_rst_n),
    .d     (consumed_gray),
    .q     (consumed_gray_h)
  );

  // a write dropped from the queue never reaches the core, which therefore never returns
  // its credit. taking the consumed count as the taken count while the link is down gives
  // such credits back to the host side.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      taken_bin <= 3'd0;
      taken_gray <= 3'd0;
    end else if (!host_live) begin
      taken_bin <= from_gray(consumed_gray_h);
      taken_gray <= consumed_gray_h;
    end else if (credit_take) begin
      taken_bin <= taken_bin + 3'd1;
      taken_gray <= to_gray(taken_bin + 3'd1);
    end
  end

  assign credit_avail = host_live & (returned_gray_h != taken_gray);

  // core ready level
  // The level leaves the clk domain from a register of its own, because the
  // sweep and restore flags behind it are combined.
  logic core_ready_q;
  logic core_ready_sync;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  af_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_ready_sync (
    .clk   (hclk),
    .rst_n (link_rst_n),
    .d     (core_ready_q),
    .q     (core_ready_sync)
  );

  assign core_ready_h = host_live & core_ready_sync;

endmodule
