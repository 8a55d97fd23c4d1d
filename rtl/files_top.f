// ---------------------------------------------------------------------------
// files_top.f : source list of the top level
// ---------------------------------------------------------------------------

// Wrappers
rtl/lib/dpu_clock_gate.sv
rtl/lib/dpu_sync.sv
rtl/lib/dpu_reset_sync.sv

// Partition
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

// Top
rtl/top/dpu_sram.sv
rtl/top/dpu_sram_init.sv
rtl/top/dpu_ranger.sv
rtl/top/dpu_depth_link.sv
rtl/top/dpu_depth_fifo.sv
rtl/top/dpu_wave_pipe.sv
rtl/top/dpu_lane.sv
rtl/top/dpu_rcu.sv
rtl/top/dpu_apb_slave.sv
rtl/top/dpu_regs.sv
rtl/top/dpu_top.sv
