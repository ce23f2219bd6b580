{
  "top": "archerfish_chip",
  "files": [
    "rtl/af_sync.sv",
    "rtl/af_clk_gate.sv",
    "rtl/af_clk_mux.sv",
    "rtl/af_clk_or.sv",
    "rtl/af_lockup.sv",
    "rtl/af_sram_1p_512x64.sv",
    "rtl/af_sram_2p_256x32.sv",
    "rtl/af_clkrst.sv",
    "rtl/af_host.sv",
    "rtl/af_host_cdc.sv",
    "rtl/af_ring.sv",
    "rtl/af_freelist.sv",
    "rtl/af_dir.sv",
    "rtl/af_wcb.sv",
    "rtl/af_ctrl.sv",
    "rtl/af_store.sv",
    "rtl/af_map.sv",
    "rtl/af_nand.sv",
    "rtl/af_nand_phy.sv",
    "rtl/af_mbist_collar.sv",
    "rtl/af_mbist.sv",
    "rtl/af_tap.sv",
    "rtl/af_core.sv",
    "rtl/archerfish_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_archerfish",
    "files": [
      "model/af_model.sv",
      "tb/af_host_bfm.sv",
      "tb/af_ring_bfm.sv",
      "tb/af_jtag_bfm.sv",
      "tb/af_nand_die.sv",
      "tb/tb_archerfish.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=ring +re_delay_ns=2",
      "+test=review +re_delay_ns=8",
      "+test=restore",
      "+test=resets",
      "+test=crossing",
      "+test=alone"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/af_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hit_hclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
