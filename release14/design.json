{
  "top": "gilmer_fhb",
  "files": [
    "build/release14/source/rtl/fhb_sync.sv",
    "build/release14/source/rtl/fhb_reset_sync.sv",
    "build/release14/source/rtl/fhb_clock_gate.sv",
    "build/release14/source/rtl/fhb_sram_1p256x16.sv",
    "build/release14/source/rtl/fhb_sram_1p256x64.sv",
    "build/release14/source/rtl/fhb_sram_2p256x32.sv",
    "build/release14/source/rtl/fhb_sram_2p512x32.sv",
    "build/release14/source/rtl/fhb_async_fifo.sv",
    "build/release14/source/rtl/fhb_reset_ctrl.sv",
    "build/release14/source/rtl/fhb_eth_rx.sv",
    "build/release14/source/rtl/fhb_parser.sv",
    "build/release14/source/rtl/fhb_seq_window.sv",
    "build/release14/source/rtl/fhb_reorder.sv",
    "build/release14/source/rtl/fhb_rebuilder.sv",
    "build/release14/source/rtl/fhb_framer.sv",
    "build/release14/source/rtl/fhb_cpri_tx.sv",
    "build/release14/source/rtl/fhb_rma.sv",
    "build/release14/source/rtl/fhb_ret_tx.sv",
    "build/release14/source/rtl/fhb_mbist.sv",
    "build/release14/source/rtl/fhb_core.sv",
    "build/release14/source/rtl/gilmer_fhb.sv"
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
      "build/release14/source/model/fhb_model_pkg.sv",
      "build/release14/source/tb/gilmer_fhb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=jumbo",
      "+test=loss",
      "+test=map",
      "+test=rma_flood",
      "+test=wrap",
      "+test=resets",
      "+test=mbist",
      "+test=sync +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers",
      "+test=race",
      "+test=descriptors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fhb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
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
