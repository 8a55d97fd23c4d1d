# SEXTANS-DPU partition: limits from the specification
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
figure = "die_area_um2"
max = 382500                       # outline frozen at 60% utilization: 703.1 x 544.0 um
