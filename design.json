{
  "top": "tsi",
  "files": [
    "build/src/rtl/tsi_sync_bit.sv",
    "build/src/rtl/tsi_reset_sync.sv",
    "build/src/rtl/tsi_clock_mux.sv",
    "build/src/rtl/tsi_clock_gate.sv",
    "build/src/rtl/tsi_sram_1p.sv",
    "build/src/rtl/tsi_sram_2p.sv",
    "build/src/rtl/tsi_ingress.sv",
    "build/src/rtl/tsi_frame_control.sv",
    "build/src/rtl/tsi_decoder.sv",
    "build/src/rtl/tsi_fragment.sv",
    "build/src/rtl/tsi_dispatch.sv",
    "build/src/rtl/tsi_bank.sv",
    "build/src/rtl/tsi_egress.sv",
    "build/src/rtl/tsi_table_port.sv",
    "build/src/rtl/tsi_ring.sv",
    "build/src/rtl/tsi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsi_tb",
    "files": [
      "build/src/tb/tsi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/worst",
      "tests/cases/sameword",
      "tests/cases/compact",
      "tests/cases/dense",
      "tests/cases/partial",
      "tests/cases/fragment0",
      "tests/cases/idle"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=worst_map +seed=2",
      "+test=front_bursts +seed=3",
      "+test=same_word +seed=4",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=ring_traffic +seed=8",
      "+test=oversized_map +seed=9",
      "+test=scatter_enable +seed=10",
      "+test=frame_errors +seed=11",
      "+test=octet_latency +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/model/tsi_model.py",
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
    "figure": "bench_max_scatter_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
