{
  "top": "zrf_quad",
  "files": [
    "rtl/zrf_pkg.sv",
    "rtl/zrf_clock_gate.sv",
    "rtl/zrf_mask_store.sv",
    "rtl/zrf_engine.sv",
    "rtl/zrf_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zrf_quad_tb",
    "files": [
      "tb/zrf_quad_model_pkg.sv",
      "tb/zrf_quad_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=tracks",
      "+test=windows",
      "+test=fit",
      "+test=masks",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/zrf_model_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/zrf_quad/setup.tcl",
    "sdc": [
      "constraints/zrf_quad_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
