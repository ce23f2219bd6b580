module af_core #(
  parameter int MERGE_BYTES = 64
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rclk,
  input  logic        tck,
  input  logic        rst_n,

  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  input  logic        ring_in,
  input  logic        ring_ld,
  output logic        ring_out,

  input  logic        host_ce_n,
  input  logic        host_adv_n,
  input  logic        host_we_n,
  input  logic        host_oe_n,
  input  logic [5:0]  host_a,
  input  logic [1:0]  host_be_n,
  input  logic [15:0] host_ad_in,
  output logic [15:0] host_ad_out,
  output logic [15:0] host_ad_oe,
  output logic        host_wait,

  input  logic [7:0]  nand_dq_in,
  output logic [7:0]  nand_dq_out,
  output logic        nand_dq_oe,
  output logic        nand_cle,
  output logic        nand_ale,
  output logic        nand_we_n,
  output logic        nand_re_n,
  output logic        nand_wp_n,
  output logic [1:0]  nand_ce_n,
  input  logic [1:0]  nand_rb_n
);

  // clocks, resets and test controls
  logic         nclk;
  logic         nclk_tick;
  logic         clk_rst_n;
  logic         mbist_rst_n;
  logic         hclk_rst_n;
  logic         rclk_rst_n;
  logic         nclk_rst_n;
  logic         test_mode;
  logic         mbist_hold;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_running;
  logic [10:0]  mbist_fail;
  logic         nand_fast;

  // host side
  logic         push_valid;
  logic         push_ready;
  logic         push_write;
  logic [19:0]  push_addr;
  logic [63:0]  push_data;
  logic [7:0]   push_mask;
  logic         rsp_valid;
  logic [63:0]  rsp_data;
  logic         credit_avail;
  logic         credit_take;
  logic         core_ready_h;
  logic [15:0]  host_out;
  logic         host_oe;

  // requests into the core
  logic         req_valid;
  logic         req_pop;
  logic         req_write;
  logic [19:0]  req_addr;
  logic [63:0]  req_data;
  logic [7:0]   req_mask;
  logic         rsp_send;
  logic [63:0]  rsp_word;
  logic         credit_return;
  logic         core_ready;

  // ring and free list
  logic         free_push_valid;
  logic [15:0]  free_push_page;
  logic         free_push_ok;
  logic [8:0]   free_count;
  logic         creq_toggle;
  logic [2:0]   creq_op;
  logic [11:0]  creq_lpn;
  logic [47:0]  creq_data;
  logic         cack_toggle;
  logic [47:0]  cack_data;
  logic         fl_valid;
  logic [15:0]  fl_page;
  logic         fl_pop;
  logic [7:0]   reject_count;

  // nand
  logic         init_done;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_op;
  logic [15:0]  cmd_page;
  logic [47:0]  cmd_spare;
  logic         nand_done;
  logic         nand_fail;
  logic [47:0]  spare_data;
  logic         fill_valid;
  logic [7:0]   fill_byte;
  logic         fill_ready;
  logic         wb_valid;
  logic [7:0]   wb_byte;
  logic         wb_take;
  logic [2:0]   phy_kind;
  logic [7:0]   phy_byte;
  logic [1:0]   phy_ce_n;
  logic         phy_wp_n;
  logic [7:0]   phy_rd_byte;
  logic [1:0]   phy_ready;

  // page map
  logic         map_sweep_done;
  logic         map_req_valid;
  logic         map_req_ready;
  logic         map_req_write;
  logic [11:0]  map_req_lpn;
  logic [15:0]  map_req_data;
  logic         map_rsp_valid;
  logic [15:0]  map_rsp_data;

  // store
  logic         half_writes;
  logic         port_read;
  logic         port_line_read;
  logic         port_write;
  logic         port_half;
  logic [8:0]   port_addr;
  logic [2:0]   port_word;
  logic         port_fill;
  logic         port_slot;
  logic [511:0] wcb_data;
  logic [63:0]  wcb_mask;
  logic [63:0]  ovl_data;
  logic [7:0]   ovl_mask;
  logic         fill_take;
  logic [5:0]   fill_index;
  logic         fill_ones;
  logic         line_loaded;
  logic         wb_load;
  logic         wb_select;
  logic         wb_load_next;

  // memory test
  logic [10:0]  bist_en;
  logic [10:0]  bist_wen;
  logic [10:0]  bist_ren;
  logic [10:0]  bist_data;
  logic [98:0]  bist_addr;
  logic [703:0] bist_dout;

  // scan hooks
  (* keep *) wire [7:0] scan_in;
  (* keep *) wire [7:0] scan_out;
  (* keep *) wire       scan_en;

  af_clkrst u_clkrst (
    .clk           (clk),
    .hclk          (hclk),
    .rclk          (rclk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .mbist_hold    (mbist_hold),
    .mbist_running (mbist_running),
    .nand_fast     (nand_fast),
    .nclk          (nclk),
    .nclk_tick     (nclk_tick),
    .clk_rst_n     (clk_rst_n),
    .mbist_rst_n   (mbist_rst_n),
    .hclk_rst_n    (hclk_rst_n),
    .rclk_rst_n    (rclk_rst_n),
    .nclk_rst_n    (nclk_rst_n)
  );

  af_tap u_tap (
    .tck           (tck),
    .trst_n        (jtag_trst_n),
    .tms           (jtag_tms),
    .tdi           (jtag_tdi),
    .tdo           (jtag_tdo),
    .test_mode     (test_mode),
    .mbist_hold    (mbist_hold),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running),
    .mbist_fail    (mbist_fail)
  );

  af_host u_host (
    .hclk         (hclk),
    .rst_n        (hclk_rst_n),
    .host_ce_n    (host_ce_n),
    .host_adv_n   (host_adv_n),
    .host_we_n    (host_we_n),
    .host_oe_n    (host_oe_n),
    .host_a       (host_a),
    .host_ad_in   (host_ad_in),
    .host_be_n    (host_be_n),
    .host_ad_out  (host_out),
    .host_ad_oe   (host_oe),
    .host_wait    (host_wait),
    .push_valid   (push_valid),
    .push_ready   (push_ready),
    .push_write   (push_write),
    .push_addr    (push_addr),
    .push_data    (push_data),
    .push_mask    (push_mask),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .credit_avail (credit_avail),
    .credit_take  (credit_take),
    .core_ready   (core_ready_h)
  );

  af_host_cdc u_host_cdc (
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_n),
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_write    (push_write),
    .push_addr     (push_addr),
    .push_data     (push_data),
    .push_mask     (push_mask),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .credit_avail  (credit_avail),
    .credit_take   (credit_take),
    .core_ready_h  (core_ready_h),
    .req_valid     (req_valid),
    .req_pop       (req_pop),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_mask      (req_mask),
    .rsp_send      (rsp_send),
    .rsp_word      (rsp_word),
    .credit_return (credit_return),
    .core_ready    (core_ready)
  );

  af_ring u_ring (
    .rclk        (rclk),
    .rst_n       (rclk_rst_n),
    .ring_in     (ring_in),
    .ring_ld     (ring_ld),
    .ring_out    (ring_out),
    .push_valid  (free_push_valid),
    .push_page   (free_push_page),
    .push_ok     (free_push_ok),
    .free_count  (free_count),
    .creq_toggle (creq_toggle),
    .creq_op     (creq_op),
    .creq_lpn    (creq_lpn),
    .creq_data   (creq_data),
    .cack_toggle (cack_toggle),
    .cack_data   (cack_data)
  );

  af_freelist u_freelist (
    .rclk         (rclk),
    .rclk_rst_n   (rclk_rst_n),
    .clk          (clk),
    .clk_rst_n    (clk_rst_n),
    .push_valid   (free_push_valid),
    .push_page    (free_push_page),
    .push_ok      (free_push_ok),
    .free_count   (free_count),
    .fl_valid     (fl_valid),
    .fl_page      (fl_page),
    .fl_pop       (fl_pop),
    .reject_count (reject_count),
    .bist_en      (bist_en[10]),
    .bist_wen     (bist_wen[10]),
    .bist_ren     (bist_ren[10]),
    .bist_addr    (bist_addr[97:90]),
    .bist_data    (bist_data[10]),
    .bist_dout    (bist_dout[671:640])
  );

  af_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .req_valid      (req_valid),
    .req_pop        (req_pop),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .credit_return  (credit_return),
    .core_ready     (core_ready),
    .init_done      (init_done),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_page       (cmd_page),
    .cmd_spare      (cmd_spare),
    .done           (nand_done),
    .fail           (nand_fail),
    .spare_data     (spare_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .wb_valid       (wb_valid),
    .wb_take        (wb_take),
    .fl_valid       (fl_valid),
    .fl_page        (fl_page),
    .fl_pop         (fl_pop),
    .reject_count   (reject_count),
    .creq_toggle    (creq_toggle),
    .creq_op        (creq_op),
    .creq_lpn       (creq_lpn),
    .creq_data      (creq_data),
    .cack_toggle    (cack_toggle),
    .cack_data      (cack_data),
    .map_sweep_done (map_sweep_done),
    .map_req_valid  (map_req_valid),
    .map_req_ready  (map_req_ready),
    .map_req_write  (map_req_write),
    .map_req_lpn    (map_req_lpn),
    .map_req_data   (map_req_data),
    .map_rsp_valid  (map_rsp_valid),
    .map_rsp_data   (map_rsp_data),
    .half_writes    (half_writes),
    .port_read      (port_read),
    .port_line_read (port_line_read),
    .port_write     (port_write),
    .port_half      (port_half),
    .port_addr      (port_addr),
    .port_word      (port_word),
    .port_fill      (port_fill),
    .port_slot      (port_slot),
    .wcb_data       (wcb_data),
    .wcb_mask       (wcb_mask),
    .ovl_data       (ovl_data),
    .ovl_mask       (ovl_mask),
    .fill_take      (fill_take),
    .fill_index     (fill_index),
    .fill_ones      (fill_ones),
    .line_loaded    (line_loaded),
    .wb_load        (wb_load),
    .wb_select      (wb_select),
    .wb_load_next   (wb_load_next)
  );

  af_store #(
    .MERGE_BYTES (MERGE_BYTES)
  ) u_store (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .half_writes    (half_writes),
    .port_read      (port_read),
    .port_line_read (port_line_read),
    .port_write     (port_write),
    .port_half      (port_half),
    .port_addr      (port_addr),
    .port_word      (port_word),
    .port_fill      (port_fill),
    .port_slot      (port_slot),
    .wcb_data       (wcb_data),
    .wcb_mask       (wcb_mask),
    .ovl_data       (ovl_data),
    .ovl_mask       (ovl_mask),
    .rsp_send       (rsp_send),
    .rsp_word       (rsp_word),
    .fill_take      (fill_take),
    .fill_index     (fill_index),
    .fill_byte      (fill_byte),
    .fill_ones      (fill_ones),
    .line_loaded    (line_loaded),
    .wb_load        (wb_load),
    .wb_select      (wb_select),
    .wb_load_next   (wb_load_next),
    .wb_byte        (wb_byte),
    .bist_en        (bist_en[7:0]),
    .bist_wen       (bist_wen[7:0]),
    .bist_ren       (bist_ren[7:0]),
    .bist_data      (bist_data[7:0]),
    .bist_addr      (bist_addr[71:0]),
    .bist_dout      (bist_dout[511:0])
  );

  af_map u_map (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .sweep_done (map_sweep_done),
    .req_valid  (map_req_valid),
    .req_ready  (map_req_ready),
    .req_write  (map_req_write),
    .req_lpn    (map_req_lpn),
    .req_data   (map_req_data),
    .rsp_valid  (map_rsp_valid),
    .rsp_data   (map_rsp_data),
    .bist_en    (bist_en[9:8]),
    .bist_wen   (bist_wen[9:8]),
    .bist_ren   (bist_ren[9:8]),
    .bist_data  (bist_data[9:8]),
    .bist_addr  (bist_addr[89:72]),
    .bist_dout  (bist_dout[639:512])
  );

  assign bist_dout[703:672] = 32'd0;

  af_nand u_nand (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .nclk_tick   (nclk_tick),
    .nand_fast   (nand_fast),
    .init_done   (init_done),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_page    (cmd_page),
    .cmd_spare   (cmd_spare),
    .done        (nand_done),
    .fail        (nand_fail),
    .spare_data  (spare_data),
    .fill_valid  (fill_valid),
    .fill_byte   (fill_byte),
    .fill_ready  (fill_ready),
    .wb_valid    (wb_valid),
    .wb_byte     (wb_byte),
    .wb_take     (wb_take),
    .phy_kind    (phy_kind),
    .phy_byte    (phy_byte),
    .phy_ce_n    (phy_ce_n),
    .phy_wp_n    (phy_wp_n),
    .phy_rd_byte (phy_rd_byte),
    .phy_ready   (phy_ready)
  );

  af_nand_phy u_nand_phy (
    .nclk        (nclk),
    .rst_n       (nclk_rst_n),
    .test_mode   (test_mode),
    .phy_kind    (phy_kind),
    .phy_byte    (phy_byte),
    .phy_ce_n    (phy_ce_n),
    .phy_wp_n    (phy_wp_n),
    .phy_rd_byte (phy_rd_byte),
    .phy_ready   (phy_ready),
    .nand_dq_out (nand_dq_out),
    .nand_dq_oe  (nand_dq_oe),
    .nand_dq_in  (nand_dq_in),
    .nand_cle    (nand_cle),
    .nand_ale    (nand_ale),
    .nand_we_n   (nand_we_n),
    .nand_re_n   (nand_re_n),
    .nand_wp_n   (nand_wp_n),
    .nand_ce_n   (nand_ce_n),
    .nand_rb_n   (nand_rb_n)
  );

  af_mbist u_mbist (
    .clk       (clk),
    .rst_n     (mbist_rst_n),
    .start     (mbist_start),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .running   (mbist_running),
    .bist_en   (bist_en),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_data (bist_data),
    .bist_addr (bist_addr),
    .bist_dout (bist_dout)
  );

  // scan pins share the host pads in test mode
  // the scan stitching of the flow connects the chains to scan_in, scan_out and scan_en, so scan_out is tied low here
  assign scan_in = host_ad_in[7:0];
  assign scan_en = test_mode & host_we_n;
  assign scan_out = 8'h00;

  assign host_ad_out[7:0] = host_out[7:0];
  assign host_ad_out[15:8] = test_mode ? scan_out : host_out[15:8];
  assign host_ad_oe[7:0] = {8{host_oe & ~test_mode}};
  assign host_ad_oe[15:8] = {8{host_oe | test_mode}};

endmodule
