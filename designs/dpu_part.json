{
  "top": "dpu_part",
  "files": [
    "rtl/lib/dpu_clock_gate.sv",
    "rtl/part/dpu_part_config.sv",
    "rtl/part/dpu_shot_control.sv",
    "rtl/part/dpu_swap_control.sv",
    "rtl/part/dpu_breakpoint_lookup.sv",
    "rtl/part/dpu_macropixel_context.sv",
    "rtl/part/dpu_coincidence_filter.sv",
    "rtl/part/dpu_rate_monitor.sv",
    "rtl/part/dpu_gate_tracker.sv",
    "rtl/part/dpu_moment_accumulator.sv",
    "rtl/part/dpu_part.sv"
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
      "rtl/lib/dpu_sync.sv",
      "rtl/lib/dpu_reset_sync.sv",
      "rtl/top/dpu_sram.sv",
      "rtl/top/dpu_sram_init.sv",
      "rtl/top/dpu_ranger.sv",
      "rtl/top/dpu_depth_link.sv",
      "rtl/top/dpu_depth_fifo.sv",
      "rtl/top/dpu_wave_pipe.sv",
      "rtl/top/dpu_lane.sv",
      "rtl/top/dpu_rcu.sv",
      "rtl/top/dpu_apb_slave.sv",
      "rtl/top/dpu_regs.sv",
      "rtl/top/dpu_top.sv",
      "tb/dpu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=rows",
      "+test=moving",
      "+test=ambient",
      "+test=rate",
      "+test=init",
      "+test=errors",
      "+test=backpressure",
      "+test=regs",
      "+test=resets",
      "+test=apb_reset",
      "+test=corners"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpu_model.py",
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
