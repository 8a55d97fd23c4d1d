# SEXTANS-DPU partition, second spin: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 42000                      # twice the estimate of 21,000 cells

[limits]
ir_drop_pct = 1.5                  # half of the 3% a rail; the top takes the other half

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.259                  # 108 MHz
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.28]

[[goal]]
figure = "power_mw"
max = 20.5                         # workload at the typical corner; 24.13 mW in release 1.1
