module af_nand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        nclk_tick,
  output logic        nand_fast,
  output logic        init_done,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [15:0] cmd_page,
  input  logic [47:0] cmd_spare,
  output logic        done,
  output logic        fail,
  output logic [47:0] spare_data,
  output logic        fill_valid,
  output logic [7:0]  fill_byte,
  input  logic        fill_ready,
  input  logic        wb_valid,
  input  logic [7:0]  wb_byte,
  output logic        wb_take,
  output logic [2:0]  phy_kind,
  output logic [7:0]  phy_byte,
  output logic [1:0]  phy_ce_n,
  output logic        phy_wp_n,
  input  logic [7:0]  phy_rd_byte,
  input  logic [1:0]  phy_ready
);

  localparam logic [2:0] KIND_IDLE    = 3'd0;
  localparam logic [2:0] KIND_COMMAND = 3'd1;
  localparam logic [2:0] KIND_ADDRESS = 3'd2;
  localparam logic [2:0] KIND_WRITE   = 3'd3;
  localparam logic [2:0] KIND_READ    = 3'd4;

  localparam logic [2:0] JOB_READ    = 3'd0;
  localparam logic [2:0] JOB_PROGRAM = 3'd1;
  localparam logic [2:0] JOB_ERASE   = 3'd2;
  localparam logic [2:0] JOB_SPARE   = 3'd3;
  localparam logic [2:0] JOB_INIT    = 3'd4;

  // idle nclk periods in mode 0 (101.7 ns) and mode 4 (25.4 ns) for tADL (200
  // and 70 ns), tWHR (120 and 60 ns) and tRHW (200 and 100 ns). the busy wait
  // covers tWB (200 and 100 ns) and the ready/busy synchronizer, and tRR (40 and
  // 20 ns) needs no count because that synchronizer alone takes two periods.
  localparam logic [3:0] ADL_SLOW  = 4'd1;
  localparam logic [3:0] ADL_FAST  = 4'd2;
  localparam logic [3:0] WHR_SLOW  = 4'd1;
  localparam logic [3:0] WHR_FAST  = 4'd2;
  localparam logic [3:0] RHW_SLOW  = 4'd2;
  localparam logic [3:0] RHW_FAST  = 4'd4;
  localparam logic [3:0] BUSY_SLOW = 4'd4;
  localparam logic [3:0] BUSY_FAST = 4'd6;

  typedef enum logic [3:0] {
    SELECT_DIE,
    SEND_COMMAND,
    SEND_ADDRESS,
    WRITE_PAGE,
    WRITE_BYTES,
    READ_PAGE,
    READ_BYTES,
    READ_DISCARD,
    FINISH
  } action_t;

  typedef enum logic [2:0] {
    GUARD_NONE,
    GUARD_READY,
    GUARD_BUSY,
    GUARD_ADL,
    GUARD_WHR
  } guard_t;

  typedef struct packed {
    action_t    action;
    guard_t     guard;
    logic [7:0] value;
  } entry_t;

  // command sequences
  // every read ends with one more read period whose byte is dropped. the die
  // holds a byte until tRLOH after the next fall of nand_re_n, but with no fall
  // to follow only until tRHOH after the rise, which is before the capture edge.
  function automatic entry_t job_entry(input logic [2:0] current_job, input logic [3:0] current_step);
    entry_t entry;
    case (current_job)
      JOB_READ, JOB_SPARE: begin
        case (current_step)
          4'd0:    entry = '{SELECT_DIE,   GUARD_NONE,  8'h00};
          4'd1:    entry = '{SEND_COMMAND, GUARD_NONE,  8'h00};
          4'd2:    entry = '{SEND_ADDRESS, GUARD_NONE,  8'h00};
          4'd3:    entry = '{SEND_COMMAND, GUARD_NONE,  8'h30};
          4'd4:    entry = '{READ_BYTES,   GUARD_BUSY,  8'h00};
          4'd5:    entry = '{READ_DISCARD, GUARD_NONE,  8'h00};
          default: entry = '{FINISH,       GUARD_NONE,  8'h00};
        endcase
        if (current_job == JOB_READ && current_step == 4'd4)
          entry.action = READ_PAGE;
      end
      JOB_PROGRAM: begin
        case (current_step)
          4'd0:    entry = '{SELECT_DIE,   GUARD_NONE,  8'h00};
          4'd1:    entry = '{SEND_COMMAND, GUARD_NONE,  8'h80};
          4'd2:    entry = '{SEND_ADDRESS, GUARD_NONE,  8'h00};
          4'd3:    entry = '{WRITE_PAGE,   GUARD_ADL,   8'h00};
          4'd4:    entry = '{WRITE_BYTES,  GUARD_NONE,  8'h00};
          4'd5:    entry = '{SEND_COMMAND, GUARD_NONE,  8'h10};
          4'd6:    entry = '{SEND_COMMAND, GUARD_BUSY,  8'h70};
          4'd7:    entry = '{READ_BYTES,   GUARD_WHR,   8'h00};
          4'd8:    entry = '{READ_DISCARD, GUARD_NONE,  8'h00};
          default: entry = '{FINISH,       GUARD_NONE,  8'h00};
        endcase
      end
      JOB_ERASE: begin
        case (current_step)
          4'd0:    entry = '{SELECT_DIE,   GUARD_NONE,  8'h00};
          4'd1:    entry = '{SEND_COMMAND, GUARD_NONE,  8'h60};
          4'd2:    entry = '{SEND_ADDRESS, GUARD_NONE,  8'h00};
          4'd3:    entry = '{SEND_COMMAND, GUARD_NONE,  8'hD0};
          4'd4:    entry = '{SEND_COMMAND, GUARD_BUSY,  8'h70};
          4'd5:    entry = '{READ_BYTES,   GUARD_WHR,   8'h00};
          4'd6:    entry = '{READ_DISCARD, GUARD_NONE,  8'h00};
          default: entry = '{FINISH,       GUARD_NONE,  8'h00};
        endcase
      end
      default: begin
        case (current_step)
          4'd0:    entry = '{SELECT_DIE,   GUARD_READY, 8'h00};
          4'd1:    entry = '{SEND_COMMAND, GUARD_NONE,  8'hFF};
          4'd2:    entry = '{SEND_COMMAND, GUARD_BUSY,  8'hEF};
          4'd3:    entry = '{SEND_ADDRESS, GUARD_NONE,  8'h00};
          4'd4:    entry = '{WRITE_BYTES,  GUARD_ADL,   8'h00};
          default: entry = '{FINISH,       GUARD_BUSY,  8'h00};
        endcase
      end
    endcase
    return entry;
  endfunction

  function automatic logic [10:0] entry_last(input action_t action, input logic [2:0] current_job);
    case (action)
      SEND_ADDRESS: entry_last = (current_job == JOB_ERASE) ? 11'd2 : (current_job == JOB_INIT) ? 11'd0 : 11'd4;
      WRITE_PAGE:   entry_last = 11'd2047;
      READ_PAGE:    entry_last = 11'd2047;
      WRITE_BYTES:  entry_last = (current_job == JOB_INIT) ? 11'd3 : 11'd7;
      READ_BYTES:   entry_last = (current_job == JOB_SPARE) ? 11'd5 : 11'd0;
      default:      entry_last = 11'd0;
    endcase
  endfunction

  logic        active;
  logic [2:0]  job;
  logic [3:0]  step;
  logic [10:0] byte_count;
  logic        die;
  logic [39:0] address;
  logic [47:0] bytes;
  logic [3:0]  since_write;
  logic [3:0]  since_read;
  logic [1:0]  read_pipe;
  logic        period_start;
  logic        read_arrive;
  logic        marker;
  logic [7:0]  read_byte;

  logic [7:0]  fill_data [4];
  logic [1:0]  fill_write_ptr;
  logic [1:0]  fill_read_ptr;
  logic [2:0]  fill_count;

  logic [7:0]  wb_data [2];
  logic        wb_write_ptr;
  logic        wb_read_ptr;
  logic [1:0]  wb_count;
  logic [11:0] wb_taken;

  entry_t      entry;
  logic        first;
  logic        die_ready;
  logic        guard_ok;
  logic        strobe_write;
  logic        strobe_read;
  logic        keep_read;
  logic        room_ok;
  logic        quiet_ok;
  logic        issue;
  logic        last;
  logic        drained;
  logic        finish;
  logic        fill_push;
  logic        fill_pop;
  logic        wb_pop;
  logic        accept;
  logic [15:0] column;

  // step decode
  assign entry     = job_entry(job, step);
  assign first     = byte_count == 11'd0;
  assign die_ready = phy_ready[die];
  assign last      = byte_count == entry_last(entry.action, job);

  always_comb begin
    case (entry.guard)
      GUARD_READY: guard_ok = die_ready && phy_wp_n;
      GUARD_BUSY:  guard_ok = die_ready && since_write >= (nand_fast ? BUSY_FAST : BUSY_SLOW);
      GUARD_ADL:   guard_ok = since_write >= (nand_fast ? ADL_FAST : ADL_SLOW);
      GUARD_WHR:   guard_ok = since_write >= (nand_fast ? WHR_FAST : WHR_SLOW);
      default:     guard_ok = 1'b1;
    endcase
  end

  assign strobe_write = entry.action == SEND_COMMAND || entry.action == SEND_ADDRESS
                     || entry.action == WRITE_PAGE || entry.action == WRITE_BYTES;
  assign keep_read    = entry.action == READ_PAGE || entry.action == READ_BYTES;
  assign strobe_read  = keep_read || entry.action == READ_DISCARD;
  assign quiet_ok     = !strobe_write || since_read >= (nand_fast ? RHW_FAST : RHW_SLOW);
  assign read_arrive  = period_start && read_pipe[1];

  // a page read never pauses, because an idle period after a read period
  // loses that byte before its capture edge. the four-byte fill queue covers
  // fill_ready low for up to nine clk in a row, and the core drops it only
  // while a fill line waits for the bank port.
  assign room_ok = entry.action != WRITE_PAGE || wb_count != 2'd0;

  assign issue   = period_start && active && entry.action != FINISH && (guard_ok || !first) && room_ok && quiet_ok;
  assign drained = read_pipe == 2'b00 && fill_count == 3'd0;
  assign finish  = active && entry.action == FINISH && guard_ok && drained;

  // command intake
  assign cmd_ready = !active && init_done;
  assign accept    = cmd_valid && cmd_ready;
  assign column    = (cmd_op == JOB_SPARE[1:0]) ? 16'd2050 : 16'd0;

  // columns 2048 and 2049 keep the factory bad-block marker, so a program
  // sends FFh there and the spare bytes follow at 2050
  assign marker = job == JOB_PROGRAM && byte_count < 11'd2;

  // sequencer
  // every change toward the phy is made one clk cycle after a rising nclk
  // edge, never at the edge itself, so the phy registers and the strobe
  // gate latches see a value that has been stable since the previous edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b1;
      job          <= JOB_INIT;
      step         <= 4'd0;
      byte_count   <= 11'd0;
      die          <= 1'b0;
      since_write  <= 4'hF;
      since_read   <= 4'hF;
      read_pipe    <= 2'b00;
      period_start <= 1'b0;
      phy_kind     <= KIND_IDLE;
      phy_byte     <= 8'h00;
      phy_ce_n     <= 2'b11;
      phy_wp_n     <= 1'b0;
      nand_fast    <= 1'b0;
      init_done    <= 1'b0;
      done         <= 1'b0;
      fail         <= 1'b0;
    end else begin
      done <= 1'b0;

      if (accept) begin
        active     <= 1'b1;
        job        <= {1'b0, cmd_op};
        step       <= 4'd0;
        byte_count <= 11'd0;
        die        <= cmd_page[15];
      end

      period_start <= nclk_tick;

      if (period_start) begin
        phy_wp_n     <= 1'b1;
        since_write  <= (issue && strobe_write) ? 4'd0 : since_write + {3'd0, since_write != 4'hF};
        since_read   <= (issue && strobe_read) ? 4'd0 : since_read + {3'd0, since_read != 4'hF};
        read_pipe    <= {read_pipe[0], issue && keep_read};
        phy_kind     <= KIND_IDLE;
        if (!active)
          phy_ce_n <= 2'b11;
      end

      if (issue) begin
        phy_ce_n <= die ? 2'b01 : 2'b10;
        case (entry.action)
          SEND_COMMAND: begin
            phy_kind <= KIND_COMMAND;
            phy_byte <= entry.value;
          end
          SEND_ADDRESS: begin
            phy_kind <= KIND_ADDRESS;
            phy_byte <= address[7:0];
          end
          WRITE_PAGE: begin
            phy_kind <= KIND_WRITE;
            phy_byte <= wb_data[wb_read_ptr];
          end
          WRITE_BYTES: begin
            phy_kind <= KIND_WRITE;
            phy_byte <= marker ? 8'hFF : bytes[7:0];
          end
          READ_PAGE, READ_BYTES, READ_DISCARD: begin
            phy_kind <= KIND_READ;
          end
          default: begin
            phy_kind <= KIND_IDLE;
          end
        endcase
        if (last) begin
          step       <= step + 4'd1;
          byte_count <= 11'd0;
        end else begin
          byte_count <= byte_count + 11'd1;
        end
      end

      if (finish) begin
        if (job != JOB_INIT) begin
          active <= 1'b0;
          done   <= 1'b1;
          fail   <= (job == JOB_PROGRAM || job == JOB_ERASE) && bytes[40];
        end else if (!die) begin
          die  <= 1'b1;
          step <= 4'd0;
        end else begin
          active    <= 1'b0;
          nand_fast <= 1'b1;
          init_done <= 1'b1;
        end
      end
    end
  end

  // read capture
  // a read byte is taken on the falling clk edge of the period_start cycle,
  // 3.5 clk periods (29.66 ns) after nand_re_n fell, because tREA and the pads
  // leave it invalid at the rising nclk edge before. nand_dq is timed to this
  // edge as a multicycle path. the edge is right only at clk/3, and no read is
  // issued at clk/12.
  always_ff @(negedge clk) begin
    if (read_arrive)
      read_byte <= phy_rd_byte;
  end

  // address and byte registers
  // bytes carries the spare or feature bytes out and the spare or status
  // bytes in, so a status byte lands in [47:40]
  always_ff @(posedge clk) begin
    if (accept) begin
      if (cmd_op == JOB_ERASE[1:0])
        address <= {16'h0000, 8'h00, 1'b0, cmd_page[14:0]};
      else
        address <= {8'h00, 1'b0, cmd_page[14:0], column};
      bytes <= cmd_spare;
    end else if (issue && job == JOB_INIT && entry.action == SELECT_DIE) begin
      address <= 40'h00_0000_0001;
      bytes   <= 48'h0000_0000_0004;
    end else if (issue && entry.action == SEND_ADDRESS) begin
      address <= {8'h00, address[39:8]};
    end else if (issue && entry.action == WRITE_BYTES && !marker) begin
      bytes <= {8'h00, bytes[47:8]};
    end else if (read_arrive && job != JOB_READ) begin
      bytes <= {read_byte, bytes[47:8]};
    end
  end

  assign spare_data = bytes;

  // fill queue
  assign fill_push  = read_arrive && job == JOB_READ;
  assign fill_pop   = fill_valid && fill_ready;
  assign fill_valid = fill_count != 3'd0;
  assign fill_byte  = fill_data[fill_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_write_ptr <= 2'd0;
      fill_read_ptr  <= 2'd0;
      fill_count     <= 3'd0;
    end else begin
      if (fill_push)
        fill_write_ptr <= fill_write_ptr + 2'd1;
      if (fill_pop)
        fill_read_ptr <= fill_read_ptr + 2'd1;
      fill_count <= fill_count + {2'b00, fill_push} - {2'b00, fill_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_push)
      fill_data[fill_write_ptr] <= read_byte;
  end

  // write-back queue
  assign wb_take = active && job == JOB_PROGRAM && !wb_taken[11] && wb_count != 2'd2 && wb_valid;
  assign wb_pop  = issue && entry.action == WRITE_PAGE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_write_ptr <= 1'b0;
      wb_read_ptr  <= 1'b0;
      wb_count     <= 2'd0;
      wb_taken     <= 12'd0;
    end else begin
      if (accept)
        wb_taken <= 12'd0;
      else if (wb_take)
        wb_taken <= wb_taken + 12'd1;
      if (wb_take)
        wb_write_ptr <= !wb_write_ptr;
      if (wb_pop)
        wb_read_ptr <= !wb_read_ptr;
      wb_count <= wb_count + {1'b0, wb_take} - {1'b0, wb_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (wb_take)
      wb_data[wb_write_ptr] <= wb_byte;
  end

endmodule
