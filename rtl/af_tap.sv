module af_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        mbist_hold,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [10:0] mbist_fail
);

  // state codes of IEEE 1149.1
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  OPCODE_IDCODE = 4'b0001;
  localparam logic [3:0]  OPCODE_MBIST  = 4'b1000;
  localparam logic [3:0]  OPCODE_SCAN   = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE    = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1A4F_0001;

  logic [3:0] state;
  logic [3:0] state_next;

  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        bypass;
  logic        select_idcode;
  logic        select_mbist;
  logic        tdo_next;
  logic [12:0] status;

  // state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // MBIST status from clk
  af_sync #(
    .WIDTH (13)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_fail, mbist_running, mbist_done}),
    .q     (status)
  );

  // instruction shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // data registers
  // IDCODE and MBIST share one shift register, MBIST using its low 14 bits
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
      bypass   <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_mbist) begin
        dr_shift[13:0] <= {status, mbist_start};
      end
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_mbist) begin
        dr_shift[13:0] <= {tdi, dr_shift[13:1]};
      end
    end
  end

  // instruction and update registers change on the falling edge of tck, as
  // IEEE 1149.1 asks, so the decoded controls never glitch while the shift
  // register moves. opcodes other than IDCODE, MBIST and SCAN select BYPASS.
  // every instruction load clears the start bit, so a start left over from an
  // earlier MBIST session cannot launch a run after a later rst_n.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      select_idcode <= 1'b1;
      select_mbist  <= 1'b0;
      test_mode     <= 1'b0;
      mbist_start   <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      select_idcode <= 1'b1;
      select_mbist  <= 1'b0;
      test_mode     <= 1'b0;
      mbist_start   <= 1'b0;
    end else if (state == UPDATE_IR) begin
      select_idcode <= ir_shift == OPCODE_IDCODE;
      select_mbist  <= ir_shift == OPCODE_MBIST;
      test_mode     <= ir_shift == OPCODE_SCAN;
      mbist_start   <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist) begin
      mbist_start <= dr_shift[0];
    end
  end

  // hold while the MBIST instruction is loaded. a run that outlives it is
  // held by af_clkrst from the engine's own running flag, which needs no tck.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_hold <= 1'b0;
    end else begin
      mbist_hold <= select_mbist;
    end
  end

  // test data out
  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = (select_idcode | select_mbist) ? dr_shift[0] : bypass;
    end else begin
      // idle high, as the pad would read with the usual board pull-up
      tdo_next = 1'b1;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b1;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
