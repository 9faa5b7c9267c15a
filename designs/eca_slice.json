{
  "top": "eca_slice",
  "files": [
    "rtl/eca_pkg.sv",
    "rtl/eca_clock_gate.sv",
    "rtl/eca_sram_256x64.sv",
    "rtl/eca_sram_256x128.sv",
    "rtl/eca_rf_128x64.sv",
    "rtl/eca_gf_mul.sv",
    "rtl/eca_gf_array.sv",
    "rtl/eca_slice_in.sv",
    "rtl/eca_order.sv",
    "rtl/eca_hold.sv",
    "rtl/eca_fold_lane.sv",
    "rtl/eca_accum.sv",
    "rtl/eca_slice_out.sv",
    "rtl/eca_bist_collar.sv",
    "rtl/eca_slice.sv"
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
    "sync": true
  },
  "bench": {
    "top": "eca_slice_tb",
    "files": [
      "tb/eca_tb_pkg.sv",
      "tb/eca_memory_pkg.sv",
      "tb/eca_scoreboard_pkg.sv",
      "tb/eca_slice_if.sv",
      "tb/eca_slice_bench_pkg.sv",
      "tb/eca_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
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
      "+test=lockstep +seed=1"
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
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/eca_slice.cfg.tcl",
    "sdc": [
      "constraints/eca_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completion_latency_max",
    "claimed": null
  }
}
