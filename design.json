{
  "top": "listowel_tre",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_reset_sync.sv",
    "rtl/tre_clock_gate.sv",
    "rtl/tre_clock_mux.sv",
    "rtl/tre_sram_512x32.sv",
    "rtl/tre_sram_256x32.sv",
    "rtl/tre_sram_64x64.sv",
    "rtl/tre_lane.sv",
    "rtl/tre_projection.sv",
    "rtl/tre_update.sv",
    "rtl/tre_iteration.sv",
    "rtl/tre_work.sv",
    "rtl/tre_config.sv",
    "rtl/tre_ingress.sv",
    "rtl/tre_buffer_manager.sv",
    "rtl/tre_egress.sv",
    "rtl/tre_mbist.sv",
    "rtl/tre_tap.sv",
    "rtl/listowel_tre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.33, "target_ns": 8.33},
    {"port": "jtag_tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "listowel_tre_tb",
    "files": [
      "tb/listowel_tre_fault_pkg.sv",
      "tb/listowel_tre_frame_decoder.sv",
      "tb/listowel_tre_stream_rules.sv",
      "tb/listowel_tre_tap_driver.sv",
      "tb/listowel_tre_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=mbist",
      "+test=peaks",
      "+test=config",
      "+test=malformed",
      "+test=stalls",
      "+test=tap",
      "+test=reset_core,bist_reset",
      "+test=reset_tap",
      "+test=reset_both",
      "+test=bist_reload,bist_rerequest"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/listowel_tre_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/listowel_tre.sdc"]
  },
  "goal": {"figure": "bench_max_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
