rtl/lib/dpu_clock_gate.sv
rtl/part/dpu_part_config.sv
rtl/part/dpu_shot_control.sv
rtl/part/dpu_swap_control.sv
rtl/part/dpu_breakpoint_lookup.sv
rtl/part/dpu_macropixel_context.sv
rtl/part/dpu_coincidence_filter.sv
rtl/part/dpu_rate_monitor.sv
rtl/part/dpu_gate_tracker.sv
rtl/part/dpu_moment_accumulator.sv
rtl/part/dpu_part.sv
