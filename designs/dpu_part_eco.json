{
  "top": "dpu_part",
  "files": [
    "build/eco/src/rtl/lib/dpu_clock_gate.sv",
    "build/eco/src/rtl/part/dpu_part_config.sv",
    "build/eco/src/rtl/part/dpu_shot_control.sv",
    "build/eco/src/rtl/part/dpu_swap_control.sv",
    "build/eco/src/rtl/part/dpu_breakpoint_lookup.sv",
    "build/eco/src/rtl/part/dpu_macropixel_context.sv",
    "build/eco/src/rtl/part/dpu_coincidence_filter.sv",
    "build/eco/src/rtl/part/dpu_rate_monitor.sv",
    "build/eco/src/rtl/part/dpu_gate_tracker.sv",
    "build/eco/src/rtl/part/dpu_moment_accumulator.sv",
    "build/eco/src/rtl/part/dpu_part.sv"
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
      "build/eco/src/rtl/lib/dpu_sync.sv",
      "build/eco/src/rtl/lib/dpu_reset_sync.sv",
      "build/eco/src/rtl/top/dpu_sram.sv",
      "build/eco/src/rtl/top/dpu_sram_init.sv",
      "build/eco/src/rtl/top/dpu_ranger.sv",
      "build/eco/src/rtl/top/dpu_depth_link.sv",
      "build/eco/src/rtl/top/dpu_depth_fifo.sv",
      "build/eco/src/rtl/top/dpu_wave_pipe.sv",
      "build/eco/src/rtl/top/dpu_lane.sv",
      "build/eco/src/rtl/top/dpu_rcu.sv",
      "build/eco/src/rtl/top/dpu_apb_slave.sv",
      "build/eco/src/rtl/top/dpu_regs.sv",
      "build/eco/src/rtl/top/dpu_top.sv",
      "build/eco/src/tb/dpu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=rows +cases=build/eco/src/tests/cases",
      "+test=moving +cases=build/eco/src/tests/cases",
      "+test=ambient +cases=build/eco/src/tests/cases",
      "+test=rate +cases=build/eco/src/tests/cases",
      "+test=init +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=regs +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=apb_reset +cases=build/eco/src/tests/cases",
      "+test=corners +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/model/dpu_model.py",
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
