{
  "top": "carina_lrt",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/pixel_frontend.sv",
    "rtl/pixel_lane.sv",
    "rtl/tag_pipe.sv",
    "rtl/contribution_merge.sv",
    "rtl/site_bank.sv",
    "rtl/fit_scan.sv",
    "rtl/fit_solver.sv",
    "rtl/tile_capture.sv",
    "rtl/tile_fft.sv",
    "rtl/peak_search.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_bridge.sv",
    "rtl/register_file.sv",
    "rtl/carina_lrt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "carina_lrt_tb",
    "files": ["tb/carina_lrt_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_irq",
      "+test=drift",
      "+test=fft_origins",
      "+test=peaks",
      "+test=reset_scan",
      "+test=host_commit",
      "+test=saturate",
      "+test=resets",
      "+test=registers",
      "+test=late_commit",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/carina_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/carina_lrt.sdc"]},
  "goal": {"figure": "bench_tagged_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
