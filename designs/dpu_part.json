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
  "clocks": [{"port": "clk", "period_ns": 9.259, "target_ns": 9.259}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dpu_top_tb",
    "files": ["tb/dpu_top_tb.sv"],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/part/settings.tcl", "sdc": ["constraints/dpu_part_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
