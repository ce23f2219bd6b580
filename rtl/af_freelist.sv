module af_freelist (
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        push_valid,
  input  logic [15:0] push_page,
  output logic        push_ok,
  output logic [8:0]  free_count,
  output logic        fl_valid,
  output logic [15:0] fl_page,
  input  logic        fl_pop,
  output logic [7:0]  reject_count,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] bist_dout
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    from_gray[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      from_gray[i] = from_gray[i+1] ^ value[i];
    end
  endfunction

  // the peer's state is synchronized through a chain that either reset clears, so a
  // reset on one side closes the other side's port at once.
  logic link_rst_n;

  assign link_rst_n = rclk_rst_n & clk_rst_n;

  // rclk side start-up
  logic [1:0] write_start;
  logic       write_up;
  logic       read_live_q;
  logic       read_live_sync;
  logic [1:0] read_live_settle;
  logic       write_live;

  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      write_start <= 2'd0;
    end else begin
      write_start <= {write_start[0], 1'b1};
    end
  end

  assign write_up = write_start[1];

  af_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_read_live_sync (
    .clk   (rclk),
    .rst_n (link_rst_n),
    .d     (read_live_q),
    .q     (read_live_sync)
  );

  // two more cycles, so that a pointer moved before the flag has settled in its own synchronizer
  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      read_live_settle <= 2'd0;
    end else begin
      read_live_settle <= {read_live_settle[0], read_live_sync};
    end
  end

  assign write_live = write_up & read_live_sync & read_live_settle[1];

  // clk side start-up
  logic [1:0] read_start;
  logic       read_up;
  logic       write_up_sync;
  logic [1:0] write_up_settle;
  logic       read_live;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      read_start <= 2'd0;
    end else begin
      read_start <= {read_start[0], 1'b1};
    end
  end

  assign read_up = read_start[1];

  af_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_write_up_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (write_up),
    .q     (write_up_sync)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      write_up_settle <= 2'd0;
    end else begin
      write_up_settle <= {write_up_settle[0], write_up_sync};
    end
  end

  // the rclk side waits for this flag, so it never pushes while the read pointer still follows
  assign read_live = read_up & write_up_sync & write_up_settle[1];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      read_live_q <= 1'b0;
    end else begin
      read_live_q <= read_live;
    end
  end

  // write pointer
  logic [8:0] write_bin;
  logic [8:0] write_gray;
  logic [8:0] read_gray;
  logic [8:0] read_gray_r;
  logic [8:0] write_gray_c;
  logic       list_full;
  logic       push_take;

  af_sync #(
    .WIDTH       (9),
    .RESET_VALUE (0)
  ) u_read_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (read_gray),
    .q     (read_gray_r)
  );

  assign list_full = write_gray == {~read_gray_r[8:7], read_gray_r[6:0]};
  assign push_ok = write_live & ~list_full;
  assign push_take = push_valid & push_ok;

  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      write_bin <= 9'd0;
      write_gray <= 9'd0;
    end else if (push_take) begin
      write_bin <= write_bin + 9'd1;
      write_gray <= to_gray(write_bin + 9'd1);
    end
  end

  // the read pointer jumps while the clk side adopts, so the count is held at zero until the link is live
  assign free_count = write_live ? write_bin - from_gray(read_gray_r) : 9'd0;

  // head prefetch
  typedef enum logic [1:0] {
    HEAD_EMPTY,
    HEAD_READ,
    HEAD_CHECK,
    HEAD_VALID
  } head_state_t;

  head_state_t head_state;
  logic [8:0]  read_bin;
  logic [8:0]  next_bin;
  logic [8:0]  next_gray;
  logic [31:0] head_entry;
  logic [31:0] sram_dout;
  logic        entry_good;
  logic        consume;
  logic        fetch;

  af_sync #(
    .WIDTH       (9),
    .RESET_VALUE (0)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (write_gray),
    .q     (write_gray_c)
  );

  // the read pointer moves when the head is popped or rejected, so the entry held in the
  // head register still counts in the list and its macro word is not overwritten.
  assign entry_good = (head_entry[31:16] == ~head_entry[15:0]) & (head_entry[15:0] != 16'hFFFF);
  assign consume = ((head_state == HEAD_CHECK) & ~entry_good) | ((head_state == HEAD_VALID) & fl_pop);
  assign next_bin = consume ? read_bin + 9'd1 : read_bin;
  assign next_gray = consume ? to_gray(read_bin + 9'd1) : read_gray;
  assign fetch = read_live & ((head_state == HEAD_EMPTY) | consume) & (next_gray != write_gray_c);

  // the read pointer follows the write pointer while either side is down, which empties the list
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      read_bin <= 9'd0;
      read_gray <= 9'd0;
    end else if (!read_live) begin
      read_bin <= from_gray(write_gray_c);
      read_gray <= write_gray_c;
    end else if (consume) begin
      read_bin <= next_bin;
      read_gray <= next_gray;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      head_state <= HEAD_EMPTY;
    end else if (!read_live) begin
      head_state <= HEAD_EMPTY;
    end else if (fetch) begin
      head_state <= HEAD_READ;
    end else begin
      case (head_state)
        HEAD_READ: begin
          head_state <= HEAD_CHECK;
        end
        HEAD_CHECK: begin
          if (entry_good) begin
            head_state <= HEAD_VALID;
          end else begin
            head_state <= HEAD_EMPTY;
          end
        end
        HEAD_VALID: begin
          if (fl_pop) begin
            head_state <= HEAD_EMPTY;
          end
        end
        default: begin
          head_state <= HEAD_EMPTY;
        end
      endcase
    end
  end

  // capture at the macro pins, check one cycle later
  always_ff @(posedge clk) begin
    if (head_state == HEAD_READ) begin
      head_entry <= sram_dout;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      reject_count <= 8'd0;
    end else if (head_state == HEAD_CHECK && !entry_good && reject_count != 8'hFF) begin
      reject_count <= reject_count + 8'd1;
    end
  end

  assign fl_valid = head_state == HEAD_VALID;
  assign fl_page = head_entry[15:0];

  af_sram_2p_256x32 u_list (
    .clk_a     (rclk),
    .a_wen     (push_take),
    .a_addr    (write_bin[7:0]),
    .a_din     ({~push_page, push_page}),
    .clk_b     (clk),
    .b_ren     (fetch),
    .b_addr    (next_bin[7:0]),
    .b_dout    (sram_dout),
    .bist_en   (bist_en),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign bist_dout = sram_dout;

endmodule
