{
  "top": "popayan_pd",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64_tp.sv",
    "rtl/sram_64x64_tp.sv",
    "rtl/lane_input.sv",
    "rtl/coverage.sv",
    "rtl/order_merge.sv",
    "rtl/replicate.sv",
    "rtl/skid_buffer.sv",
    "rtl/engine_queue.sv",
    "rtl/issue_accum.sv",
    "rtl/count_bank.sv",
    "rtl/batch_free.sv",
    "rtl/reg_file.sv",
    "rtl/cfg_shadow.sv",
    "rtl/reg_port.sv",
    "rtl/popayan_pd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "rclk", "period_ns": 0.9091, "target_ns": 0.9091},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "popayan_pd_tb",
    "files": ["tb/popayan_pd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=short_batches +then=directed",
      "+test=bank_word",
      "+test=reset_rclk",
      "+test=reset_cfg",
      "+test=registers",
      "+test=errors",
      "+test=fill_engine",
      "+test=cfg_reset_copy",
      "+test=latency +then=close_held",
      "+test=capture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/popayan_pd_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_triangles_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
