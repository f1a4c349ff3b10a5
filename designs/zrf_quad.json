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
    "top": "zrf_tb",
    "files": [
      "rtl/zrf_sync.sv",
      "rtl/zrf_reset_sync.sv",
      "rtl/zrf_clock_mux.sv",
      "rtl/zrf_sram_256x32.sv",
      "rtl/zrf_sram_512x32.sv",
      "rtl/zrf_spine_block.sv",
      "rtl/zrf_frame.sv",
      "rtl/zrf_track_in.sv",
      "rtl/zrf_mask_seq.sv",
      "rtl/zrf_result_merge.sv",
      "rtl/zrf_ahb.sv",
      "rtl/zrf_regs.sv",
      "rtl/zrf_bist.sv",
      "rtl/zrf_bist_collar.sv",
      "rtl/zrf_top.sv",
      "tb/models/zrf_sram_fault_pkg.sv",
      "tb/models/zrf_sram_model.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/zrf_model_pkg.sv",
      "tb/zrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=review",
      "+test=windows",
      "+test=tables",
      "+test=bist_clean",
      "+test=bist_faults",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=run_control",
      "+test=run_again",
      "+test=errors"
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
