{
  "top": "dpu_part",
  "files": [
    "build/metal/src/rtl/lib/dpu_clock_gate.sv",
    "build/metal/src/rtl/part/dpu_part_config.sv",
    "build/metal/src/rtl/part/dpu_shot_control.sv",
    "build/metal/src/rtl/part/dpu_swap_control.sv",
    "build/metal/src/rtl/part/dpu_breakpoint_lookup.sv",
    "build/metal/src/rtl/part/dpu_macropixel_context.sv",
    "build/metal/src/rtl/part/dpu_coincidence_filter.sv",
    "build/metal/src/rtl/part/dpu_rate_monitor.sv",
    "build/metal/src/rtl/part/dpu_gate_tracker.sv",
    "build/metal/src/rtl/part/dpu_moment_accumulator.sv",
    "build/metal/src/rtl/part/dpu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpu_top_tb",
    "files": [
      "build/metal/src/rtl/lib/dpu_sync.sv",
      "build/metal/src/rtl/lib/dpu_reset_sync.sv",
      "build/metal/src/rtl/top/dpu_sram.sv",
      "build/metal/src/rtl/top/dpu_sram_init.sv",
      "build/metal/src/rtl/top/dpu_ranger.sv",
      "build/metal/src/rtl/top/dpu_depth_link.sv",
      "build/metal/src/rtl/top/dpu_depth_fifo.sv",
      "build/metal/src/rtl/top/dpu_wave_pipe.sv",
      "build/metal/src/rtl/top/dpu_lane.sv",
      "build/metal/src/rtl/top/dpu_rcu.sv",
      "build/metal/src/rtl/top/dpu_apb_slave.sv",
      "build/metal/src/rtl/top/dpu_regs.sv",
      "build/metal/src/rtl/top/dpu_top.sv",
      "build/metal/src/tb/dpu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=rows +cases=build/metal/src/tests/cases",
      "+test=moving +cases=build/metal/src/tests/cases",
      "+test=ambient +cases=build/metal/src/tests/cases",
      "+test=rate +cases=build/metal/src/tests/cases",
      "+test=init +cases=build/metal/src/tests/cases",
      "+test=errors +cases=build/metal/src/tests/cases",
      "+test=backpressure +cases=build/metal/src/tests/cases",
      "+test=regs +cases=build/metal/src/tests/cases",
      "+test=resets +cases=build/metal/src/tests/cases",
      "+test=apb_reset +cases=build/metal/src/tests/cases",
      "+test=corners +cases=build/metal/src/tests/cases"
    ]
  },
  "spec": "build/metal/src/doc/spec.rst",
  "model": "build/metal/src/model/dpu_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/part/settings.tcl",
    "sdc": [
      "constraints/dpu_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
