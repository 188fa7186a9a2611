# TEQ partition, 130 MHz grade: the specification's limits
# The specification's limits for the 130 MHz grade (Specification, section Speed grade). They are
# the locked limits of this level with one change: the period of clk in func is 7.692 ns in place
# of 8.695 ns. Uncertainty, the shift clocks, the APB clock, the port budgets in ns, IR drop, routing
# layers, the cell ceiling and the goals are the same. Nothing locks this file.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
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

# Outline at RTL freeze: 1320 x 778.68 um, from the 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1028000
