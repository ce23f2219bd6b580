module archerfish_chip (
  input  wire        clk,
  input  wire        hclk,
  input  wire        rclk,
  input  wire        tck,
  input  wire        rst_n,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo,
  input  wire        jtag_trst_n,
  input  wire        ring_in,
  output wire        ring_out,
  input  wire        ring_ld,
  inout  wire [15:0] host_ad,
  input  wire [21:16] host_a,
  input  wire [1:0]  host_be_n,
  input  wire        host_ce_n,
  input  wire        host_adv_n,
  input  wire        host_we_n,
  input  wire        host_oe_n,
  output wire        host_wait,
  inout  wire [7:0]  nand_dq,
  output wire        nand_cle,
  output wire        nand_ale,
  output wire        nand_we_n,
  output wire        nand_re_n,
  output wire        nand_wp_n,
  output wire [1:0]  nand_ce_n,
  input  wire [1:0]  nand_rb_n
);

  wire        core_clk;
  wire        core_hclk;
  wire        core_rclk;
  wire        core_tck;
  wire        core_rst_n;
  wire        core_tms;
  wire        core_tdi;
  wire        core_tdo;
  wire        core_trst_n;
  wire        core_ring_in;
  wire        core_ring_out;
  wire        core_ring_ld;
  wire [15:0] host_ad_in;
  wire [15:0] host_ad_out;
  wire [15:0] host_ad_oe;
  wire [5:0]  core_host_a;
  wire [1:0]  core_host_be_n;
  wire        core_host_ce_n;
  wire        core_host_adv_n;
  wire        core_host_we_n;
  wire        core_host_oe_n;
  wire        core_host_wait;
  wire [7:0]  nand_dq_in;
  wire [7:0]  nand_dq_out;
  wire        nand_dq_oe;
  wire        core_nand_cle;
  wire        core_nand_ale;
  wire        core_nand_we_n;
  wire        core_nand_re_n;
  wire        core_nand_wp_n;
  wire [1:0]  core_nand_ce_n;
  wire [1:0]  core_nand_rb_n;

  // clock and reset pads
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_hclk (.pad(hclk), .p2c(core_hclk));
  sg13g2_IOPadIn u_pad_rclk (.pad(rclk), .p2c(core_rclk));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(core_tck));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));

  // jtag and ring pads
  sg13g2_IOPadIn u_pad_jtag_tms (.pad(jtag_tms), .p2c(core_tms));
  sg13g2_IOPadIn u_pad_jtag_tdi (.pad(jtag_tdi), .p2c(core_tdi));
  sg13g2_IOPadIn u_pad_jtag_trst_n (.pad(jtag_trst_n), .p2c(core_trst_n));
  sg13g2_IOPadOut30mA u_pad_jtag_tdo (.pad(jtag_tdo), .c2p(core_tdo));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(core_ring_in));
  sg13g2_IOPadIn u_pad_ring_ld (.pad(ring_ld), .p2c(core_ring_ld));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(core_ring_out));

  // host bus pads
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_pad_host_ad
      sg13g2_IOPadInOut16mA u_pad (
        .pad(host_ad[bit_index]),
        .c2p(host_ad_out[bit_index]),
        .c2p_en(host_ad_oe[bit_index]),
        .p2c(host_ad_in[bit_index])
      );
    end
    for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_pad_host_a
      sg13g2_IOPadIn u_pad (.pad(host_a[16 + bit_index]), .p2c(core_host_a[bit_index]));
    end
    for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : g_pad_host_be_n
      sg13g2_IOPadIn u_pad (.pad(host_be_n[bit_index]), .p2c(core_host_be_n[bit_index]));
    end
  endgenerate

  sg13g2_IOPadIn u_pad_host_ce_n (.pad(host_ce_n), .p2c(core_host_ce_n));
  sg13g2_IOPadIn u_pad_host_adv_n (.pad(host_adv_n), .p2c(core_host_adv_n));
  sg13g2_IOPadIn u_pad_host_we_n (.pad(host_we_n), .p2c(core_host_we_n));
  sg13g2_IOPadIn u_pad_host_oe_n (.pad(host_oe_n), .p2c(core_host_oe_n));
  sg13g2_IOPadOut16mA u_pad_host_wait (.pad(host_wait), .c2p(core_host_wait));

  // nand pads
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_pad_nand_dq
      sg13g2_IOPadInOut16mA u_pad (
        .pad(nand_dq[bit_index]),
        .c2p(nand_dq_out[bit_index]),
        .c2p_en(nand_dq_oe),
        .p2c(nand_dq_in[bit_index])
      );
    end
    for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : g_pad_nand_ce_n
      sg13g2_IOPadOut16mA u_pad (.pad(nand_ce_n[bit_index]), .c2p(core_nand_ce_n[bit_index]));
    end
    for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : g_pad_nand_rb_n
      sg13g2_IOPadIn u_pad (.pad(nand_rb_n[bit_index]), .p2c(core_nand_rb_n[bit_index]));
    end
  endgenerate

  sg13g2_IOPadOut16mA u_pad_nand_cle (.pad(nand_cle), .c2p(core_nand_cle));
  sg13g2_IOPadOut16mA u_pad_nand_ale (.pad(nand_ale), .c2p(core_nand_ale));
  sg13g2_IOPadOut16mA u_pad_nand_we_n (.pad(nand_we_n), .c2p(core_nand_we_n));
  sg13g2_IOPadOut16mA u_pad_nand_re_n (.pad(nand_re_n), .c2p(core_nand_re_n));
  sg13g2_IOPadOut16mA u_pad_nand_wp_n (.pad(nand_wp_n), .c2p(core_nand_wp_n));

  // supply pads, one core pair per edge and two on the east beside the banks
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();

  af_core u_core (
    .clk(core_clk),
    .hclk(core_hclk),
    .rclk(core_rclk),
    .tck(core_tck),
    .rst_n(core_rst_n),
    .jtag_trst_n(core_trst_n),
    .jtag_tms(core_tms),
    .jtag_tdi(core_tdi),
    .jtag_tdo(core_tdo),
    .ring_in(core_ring_in),
    .ring_ld(core_ring_ld),
    .ring_out(core_ring_out),
    .host_ce_n(core_host_ce_n),
    .host_adv_n(core_host_adv_n),
    .host_we_n(core_host_we_n),
    .host_oe_n(core_host_oe_n),
    .host_a(core_host_a),
    .host_be_n(core_host_be_n),
    .host_ad_in(host_ad_in),
    .host_ad_out(host_ad_out),
    .host_ad_oe(host_ad_oe),
    .host_wait(core_host_wait),
    .nand_dq_in(nand_dq_in),
    .nand_dq_out(nand_dq_out),
    .nand_dq_oe(nand_dq_oe),
    .nand_cle(core_nand_cle),
    .nand_ale(core_nand_ale),
    .nand_we_n(core_nand_we_n),
    .nand_re_n(core_nand_re_n),
    .nand_wp_n(core_nand_wp_n),
    .nand_ce_n(core_nand_ce_n),
    .nand_rb_n(core_nand_rb_n)
  );

endmodule
