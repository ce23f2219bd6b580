module af_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic [10:0]  fail,
  output logic         running,
  output logic [10:0]  bist_en,
  output logic [10:0]  bist_wen,
  output logic [10:0]  bist_ren,
  output logic [10:0]  bist_data,
  output logic [98:0]  bist_addr,
  // verilator lint_off UNUSEDSIGNAL
  // the free-list macro is 32 bits wide, so bits 703:672 carry nothing
  input  logic [703:0] bist_dout
  // verilator lint_on UNUSEDSIGNAL
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    MARCH,
    TRAIL,
    DRAIN
  } state_t;

  localparam logic [8:0] DRAIN_LAST = 9'd4;

  state_t     state;
  logic [2:0] element;
  logic [8:0] count;
  logic       second;

  logic start_sync;
  logic start_last;
  logic go;

  logic       two_ops;
  logic       descending;
  logic       last_address;
  logic       op_write;
  logic       op_read;
  logic       op_data;
  logic [8:0] op_address;

  logic       seq_clear;
  logic       seq_active;
  logic       seq_write;
  logic       seq_read;
  logic       seq_data;
  logic [8:0] seq_address;

  // start request from tck
  af_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start),
    .q     (start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
    end else begin
      start_last <= start_sync;
    end
  end

  assign go = start_sync & ~start_last;

  // March C- elements
  // 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up
  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign last_address = &count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      element <= 3'd0;
      count   <= 9'd0;
      second  <= 1'b0;
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (go) begin
            state   <= LEAD;
            element <= 3'd0;
            count   <= 9'd0;
            second  <= 1'b0;
            running <= 1'b1;
            done    <= 1'b0;
          end
        end
        LEAD: begin
          state <= MARCH;
        end
        MARCH: begin
          if (two_ops & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count  <= count + 9'd1;
            if (last_address) begin
              if (element == 3'd5) begin
                state <= TRAIL;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        TRAIL: begin
          state <= DRAIN;
          count <= 9'd0;
        end
        DRAIN: begin
          count <= count + 9'd1;
          if (count == DRAIN_LAST) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation of the current step
  assign op_write   = (state == MARCH) & ((element == 3'd0) | (two_ops & second));
  assign op_read    = (state == MARCH) & ((element == 3'd5) | (two_ops & ~second));
  assign op_data    = second ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign op_address = descending ? ~count : count;

  // Every step is registered here and again in each collar. BIST_EN is
  // raised in LEAD and dropped after TRAIL, so the macros see it one clean
  // cycle before the first and after the last operation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_clear   <= 1'b0;
      seq_active  <= 1'b0;
      seq_write   <= 1'b0;
      seq_read    <= 1'b0;
      seq_data    <= 1'b0;
      seq_address <= 9'd0;
    end else begin
      seq_clear   <= (state == IDLE) & go;
      seq_active  <= (state == LEAD) | (state == MARCH) | (state == TRAIL);
      seq_write   <= op_write;
      seq_read    <= op_read;
      seq_data    <= op_data;
      seq_address <= op_address;
    end
  end

  // collars of the eight banks and the two page-map macros
  for (genvar macro = 0; macro < 10; macro++) begin : g_wide
    af_mbist_collar #(
      .WIDTH      (64),
      .ADDR_WIDTH (9),
      .DOUT_STAGE (1)
    ) u_collar (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (seq_clear),
      .active    (seq_active),
      .write     (seq_write),
      .read      (seq_read),
      .address   (seq_address),
      .data      (seq_data),
      .bist_en   (bist_en[macro]),
      .bist_wen  (bist_wen[macro]),
      .bist_ren  (bist_ren[macro]),
      .bist_addr (bist_addr[9*macro +: 9]),
      .bist_data (bist_data[macro]),
      .bist_dout (bist_dout[64*macro +: 64]),
      .fail      (fail[macro])
    );
  end

  // free-list collar, idle in the upper half of every sweep
  af_mbist_collar #(
    .WIDTH      (32),
    .ADDR_WIDTH (8),
    .DOUT_STAGE (0)
  ) u_collar_free (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (seq_clear),
    .active    (seq_active),
    .write     (seq_write & ~seq_address[8]),
    .read      (seq_read & ~seq_address[8]),
    .address   (seq_address[7:0]),
    .data      (seq_data),
    .bist_en   (bist_en[10]),
    .bist_wen  (bist_wen[10]),
    .bist_ren  (bist_ren[10]),
    .bist_addr (bist_addr[97:90]),
    .bist_data (bist_data[10]),
    .bist_dout (bist_dout[671:640]),
    .fail      (fail[10])
  );

  assign bist_addr[98] = 1'b0;

endmodule
