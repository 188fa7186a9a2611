# TEQ partition, ten-candidate derivative: the locked limits of the partition with the cell
# ceiling at twice the plan's estimate (22,000), the plan's outline and the power goal of the
# derivative (Specification, section Ten-candidate derivative). Nothing locks this file.
kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# One sample through all candidates every 44 cycles
[[goal]]
figure = "bench_max_sample_cycles"
max = 44

# Outline of the derivative's plan: 1500 x 910.98 um
[[goal]]
figure = "die_area_um2"
max = 1367000

# Release 4.0's energy per candidate and sample: 16.5 mW x 10 / 7 on the workload run
[[goal]]
figure = "power_mw"
max = 23.57
