# SEXTANS-DPU top, second spin: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 44000                      # twice the estimate of 22,000 cells of its own

[limits]
ir_drop_pct = 1.5                  # half of the 3% a rail; the partitions take the other half

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 9.259               # crossings and asynchronous inputs settle within one clk period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.259                  # 108 MHz
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                   # APB at 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.28]

# Front end, south edge
[[timing.port]]
name = ["fe*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Waveform bus, west to east
[[timing.port]]
name = ["wf_in*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["wf_out*"]
modes = ["func"]
output_ns = [0.0, 4.2]

# Depth stream, east edge; ready takes the stream's budget
[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# APB, west edge
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Any other port, in each mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["clk", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_subbins_per_cycle"     # from the workload's line 'FIGURE subbins_per_cycle N'
min = 128

[[goal]]
figure = "die_area_um2"
max = 7000000

[[goal]]
figure = "power_mw"
max = 160.0                        # workload at the typical corner; 188.4 mW in release 1.1
