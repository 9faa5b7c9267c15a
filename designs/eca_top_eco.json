{
  "top": "eca_top",
  "files": [
    "build/eco/src/rtl/eca_pkg.sv",
    "build/eco/src/rtl/eca_clock_gate.sv",
    "build/eco/src/rtl/eca_sram_256x64.sv",
    "build/eco/src/rtl/eca_sram_256x128.sv",
    "build/eco/src/rtl/eca_rf_128x64.sv",
    "build/eco/src/rtl/eca_gf_mul.sv",
    "build/eco/src/rtl/eca_gf_array.sv",
    "build/eco/src/rtl/eca_slice_in.sv",
    "build/eco/src/rtl/eca_order.sv",
    "build/eco/src/rtl/eca_hold.sv",
    "build/eco/src/rtl/eca_fold_lane.sv",
    "build/eco/src/rtl/eca_accum.sv",
    "build/eco/src/rtl/eca_slice_out.sv",
    "build/eco/src/rtl/eca_bist_collar.sv",
    "build/eco/src/rtl/eca_slice.sv",
    "build/eco/src/rtl/eca_reset_sync.sv",
    "build/eco/src/rtl/eca_spine.sv",
    "build/eco/src/rtl/eca_ingress.sv",
    "build/eco/src/rtl/eca_completion.sv",
    "build/eco/src/rtl/eca_mem_stage.sv",
    "build/eco/src/rtl/eca_mbist_ctrl.sv",
    "build/eco/src/rtl/eca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eca_tb",
    "files": [
      "build/eco/src/tb/eca_tb_pkg.sv",
      "build/eco/src/tb/eca_memory_pkg.sv",
      "build/eco/src/tb/eca_scoreboard_pkg.sv",
      "build/eco/src/tb/eca_if.sv",
      "build/eco/src/tb/eca_bench_pkg.sv",
      "build/eco/src/tb/eca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 32,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ordering +seed=1",
      "+test=ordering +seed=2",
      "+test=rejections +seed=1",
      "+test=config +seed=1",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=mbist +seed=1",
      "+test=resets +seed=1",
      "+test=design_review +seed=1",
      "+test=malformed +seed=1",
      "+test=model_cases +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eca_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "eca_slice"
  ],
  "flow": {
    "config": "flow/eca_top.cfg.tcl",
    "sdc": [
      "constraints/eca_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completion_latency_max",
    "claimed": null
  }
}
