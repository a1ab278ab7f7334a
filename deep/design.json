{
  "top": "gilmer_fhb_deep",
  "files": [
    "build/deep/source/rtl/fhb_sync.sv",
    "build/deep/source/rtl/fhb_reset_sync.sv",
    "build/deep/source/rtl/fhb_clock_gate.sv",
    "build/deep/source/rtl/fhb_sram_1p256x16.sv",
    "build/deep/source/rtl/fhb_sram_1p256x64.sv",
    "build/deep/source/rtl/fhb_sram_2p512x32.sv",
    "build/deep/source/rtl/fhb_sram_2p1024x32.sv",
    "build/deep/source/rtl/fhb_async_fifo.sv",
    "build/deep/source/rtl/fhb_reset_ctrl.sv",
    "build/deep/source/rtl/fhb_eth_rx.sv",
    "build/deep/source/rtl/fhb_parser.sv",
    "build/deep/source/rtl/fhb_seq_window.sv",
    "build/deep/source/rtl/fhb_reorder.sv",
    "build/deep/source/rtl/fhb_rebuilder.sv",
    "build/deep/source/rtl/fhb_framer.sv",
    "build/deep/source/rtl/fhb_cpri_tx.sv",
    "build/deep/source/rtl/fhb_rma.sv",
    "build/deep/source/rtl/fhb_ret_tx.sv",
    "build/deep/source/rtl/fhb_mbist.sv",
    "build/deep/source/rtl/fhb_core.sv",
    "build/deep/source/rtl/gilmer_fhb_deep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "eth_rx_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "cpri_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gilmer_fhb_tb",
    "files": [
      "build/deep/source/model/fhb_model_pkg.sv",
      "build/deep/source/tb/gilmer_fhb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=jumbo,jumbo_ring",
      "+test=loss",
      "+test=map",
      "+test=rma_flood,pool",
      "+test=wrap,window",
      "+test=resets",
      "+test=mbist",
      "+test=sync +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers,capability",
      "+test=race",
      "+test=descriptors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
