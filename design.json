{
  "top": "ccu",
  "files": [
    "rtl/ccu_pkg.sv",
    "rtl/ccu_reset_sync.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_sram_256x64.sv",
    "rtl/ccu_regs.sv",
    "rtl/ccu_frame_ctrl.sv",
    "rtl/ccu_pyramid_builder_level.sv",
    "rtl/ccu_pyramid_builder.sv",
    "rtl/ccu_pyramid_mem.sv",
    "rtl/ccu_prim_in.sv",
    "rtl/ccu_projection_reciprocal.sv",
    "rtl/ccu_projection_edge.sv",
    "rtl/ccu_projection_pipe.sv",
    "rtl/ccu_projection.sv",
    "rtl/ccu_descent.sv",
    "rtl/ccu_verdict.sv",
    "rtl/ccu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "reg_clk",
      "period_ns": 1.874,
      "target_ns": 1.874
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ccu_tb",
    "files": [
      "tb/ccu_ref_pkg.sv",
      "tb/ccu_stimulus_pkg.sv",
      "tb/ccu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=verdicts +seed=1",
      "+test=frames,start_error",
      "+test=copy_switch",
      "+test=limits,rounding,queue_peak",
      "+test=framing",
      "+test=commit",
      "+test=backpressure",
      "+test=core_reset",
      "+test=camera_reset,reg_reset",
      "+test=power_up,resets +seed=2 +verilator+rand+reset+2",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ccu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clear_primitive_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
