# TEQ top, ten-candidate derivative: the locked limits of the top with the cell ceiling at twice
# the plan's estimate (24,000), the plan's outline and the power goal of the derivative
# (Specification, section Ten-candidate derivative). Nothing locks this file.
kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# APB clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Decimator samples, adjacent
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Demodulator FFT bins, across the die
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Probe streams to the demodulator
[[timing.port]]
name = "prb*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# APB, 8 ns of the 20 ns period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports outside shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# Tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# One sample through all candidates every 44 cycles
[[goal]]
figure = "bench_max_sample_cycles"
max = 44

# Last bin to the new selection at the partition's output
[[goal]]
figure = "bench_max_select_latency"
max = 16

# Outline of the derivative's plan: 3305.76 x 2364.60 um, four partitions with 40 um channels, the spine and the south strip
[[goal]]
figure = "die_area_um2"
max = 7817000

# Release 4.0's goal with four partitions' share at ten candidates: 84.0 mW + 4 x 7.07 mW on the workload run
[[goal]]
figure = "power_mw"
max = 112.3
