{
  "top": "zrf_top",
  "files": [
    "rtl/zrf_pkg.sv",
    "rtl/zrf_sync.sv",
    "rtl/zrf_reset_sync.sv",
    "rtl/zrf_clock_gate.sv",
    "rtl/zrf_clock_mux.sv",
    "rtl/zrf_sram_256x32.sv",
    "rtl/zrf_sram_512x32.sv",
    "rtl/zrf_mask_store.sv",
    "rtl/zrf_engine.sv",
    "rtl/zrf_quad.sv",
    "rtl/zrf_spine_block.sv",
    "rtl/zrf_frame.sv",
    "rtl/zrf_track_in.sv",
    "rtl/zrf_mask_seq.sv",
    "rtl/zrf_result_merge.sv",
    "rtl/zrf_ahb.sv",
    "rtl/zrf_release_bit.sv",
    "rtl/zrf_regs.sv",
    "rtl/zrf_bist.sv",
    "rtl/zrf_bist_collar.sv",
    "rtl/zrf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zrf_tb",
    "files": [
      "tb/models/zrf_sram_fault_pkg.sv",
      "tb/models/zrf_sram_model.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/zrf_model_pkg.sv",
      "tb/zrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=review +id=5a520102",
      "+test=windows",
      "+test=tables",
      "+test=bist_clean +id=5a520102",
      "+test=bist_faults +id=5a520102",
      "+test=resets +id=5a520102",
      "+test=resets +seed=2 +id=5a520102",
      "+test=run_control",
      "+test=run_again",
      "+test=errors +id=5a520102"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/zrf_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "zrf_quad"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/zrf_top/setup.tcl",
    "sdc": [
      "constraints/zrf_top_func.sdc"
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
