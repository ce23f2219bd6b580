module af_ring (
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        ring_in,
  input  logic        ring_ld,
  output logic        ring_out,
  output logic        push_valid,
  output logic [15:0] push_page,
  input  logic        push_ok,
  input  logic [8:0]  free_count,
  output logic        creq_toggle,
  output logic [2:0]  creq_op,
  output logic [11:0] creq_lpn,
  output logic [47:0] creq_data,
  input  logic        cack_toggle,
  input  logic [47:0] cack_data
);

  localparam logic [3:0] CMD_PUSH = 4'd1;
  localparam logic [2:0] OP_STATUS = 3'd6;

  logic [63:0] frame;
  logic [3:0]  command;
  logic        cack_sync;
  logic        outstanding;
  logic        waiting;
  logic        push_step;
  logic        is_push;
  logic        is_core;
  logic        busy_now;
  logic        accept;
  logic        refuse;

  // last accepted command
  logic        last_push;
  logic [2:0]  last_op;
  logic        done_q;
  logic        busy_q;
  logic        error_q;
  logic [47:0] data_q;

  af_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_cack_sync (
    .clk   (rclk),
    .rst_n (rst_n),
    .d     (cack_toggle),
    .q     (cack_sync)
  );

  assign command = frame[63:60];
  assign outstanding = creq_toggle ^ cack_sync;
  assign is_push = command == CMD_PUSH;
  assign is_core = (command >= 4'd2) & (command <= 4'd9);

  // waiting stays set until the acknowledge has been taken into the response, so a
  // command at the edge where it lands cannot hide the previous result
  assign busy_now = outstanding | waiting | push_step;
  assign accept = ring_ld & (is_push | is_core) & ~busy_now;
  assign refuse = ring_ld & (is_push | is_core) & busy_now;

  // response frame
  logic [47:0] data_field;

  always_comb begin
    data_field = data_q;
    if (last_push) begin
      data_field = {39'd0, free_count};
    end else if (last_op == OP_STATUS) begin
      data_field[24:16] = free_count;
    end
  end

  // shift and load
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 64'd0;
    end else if (ring_ld) begin
      frame <= {done_q, busy_q, error_q, 13'd0, data_field};
    end else begin
      frame <= {frame[62:0], ring_in};
    end
  end

  assign ring_out = frame[63];

  // command execution
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      data_q <= 48'd0;
      last_push <= 1'b0;
      last_op <= 3'd0;
      waiting <= 1'b0;
      push_step <= 1'b0;
      push_page <= 16'd0;
    end else begin
      if (ring_ld) begin
        busy_q <= refuse;
      end

      if (accept && is_push) begin
        last_push <= 1'b1;
        done_q <= 1'b0;
        error_q <= 1'b0;
        push_step <= 1'b1;
        push_page <= frame[15:0];
      end else if (accept) begin
        last_push <= 1'b0;
        last_op <= command[2:0] - 3'd2;
        done_q <= 1'b0;
        error_q <= 1'b0;
        data_q <= 48'd0;
        waiting <= 1'b1;
      end else if (push_step) begin
        done_q <= 1'b1;
        error_q <= ~(push_valid & push_ok);
        push_step <= 1'b0;
      end else if (waiting && !outstanding) begin
        done_q <= 1'b1;
        data_q <= cack_data;
        waiting <= 1'b0;
      end
    end
  end

  // page 16'hFFFF is the unmapped code, so it never enters the list
  assign push_valid = push_step & (push_page != 16'hFFFF);

  // core request; the fields reset to a status request, so the toggle step that a reset
  // of this domain alone can make is read by the core as a harmless status request
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      creq_toggle <= 1'b0;
      creq_op <= OP_STATUS;
      creq_lpn <= 12'd0;
      creq_data <= 48'd0;
    end else if (accept && is_core) begin
      creq_toggle <= ~creq_toggle;
      creq_op <= command[2:0] - 3'd2;
      creq_lpn <= frame[59:48];
      creq_data <= frame[47:0];
    end
  end

endmodule
