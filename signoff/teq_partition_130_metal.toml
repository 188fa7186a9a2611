# A metal-only revision of the partition at 7.692 ns: the changed partition that the metal-only
# stage writes, judged against the layout it starts from. Both grades ship from one set of masks,
# so a revision passes this run and teq_partition_metal's (Specification, section Speed grade).
include = "signoff/teq_partition_130.limits.toml"

# ECO 2's patched RTL and that RTL synthesized, since the revision adds INFO bit 8 and the
# release's RTL would fail the logic checks. A revision that keeps the function names the
# release's own.
design = "build/eco/eco_2/teq_partition_130.json"

[files]
synth = "build/eco/eco_2/teq_partition/synth.v"
def = "build/teq_partition/metal/final.def"
gds = "build/teq_partition/metal/final.gds"

# Every cell of the start keeps its master and place, fill included, and the clock tree, pins and
# outline stay as they were. The start is the database that the stage read, as it wrote it out.
[frozen]
start = "build/teq_partition/metal/start.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

[[mode]]
name = "func"
sdc = ["constraints/teq_partition_130.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teq_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The top's SRAMs, since the testbench runs the partition inside the top's RTL
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the 130 MHz grade (Port budgets document, section "The 130 MHz grade")
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "prb_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "sel_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 6.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

# Scan data and reset in shift, straight from the top's own ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0, 35]

# Tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# The partition alone, for the configuration response under back-pressure that the top never applies
[[extra_bench]]
top = "teq_partition_link_tb"
files = [
  "rtl/common/teq_clock_gate.sv",
  "rtl/common/teq_reset_sync.sv",
  "rtl/common/teq_sram_256x16.sv",
  "rtl/common/teq_sram_256x64.sv",
  "rtl/common/teq_sram_512x16.sv",
  "rtl/partition/teq_sample_buffer.sv",
  "rtl/partition/teq_config.sv",
  "rtl/partition/teq_pass_sequencer.sv",
  "rtl/partition/teq_history.sv",
  "rtl/partition/teq_target.sv",
  "rtl/partition/teq_lane.sv",
  "rtl/partition/teq_error_store.sv",
  "rtl/partition/teq_coef_port.sv",
  "rtl/partition/teq_selection.sv",
  "rtl/partition/teq_probe_filter.sv",
  "rtl/partition/teq_probe_output.sv",
  "rtl/partition/teq_partition.sv",
  "tests/partition/teq_partition_link_tb.sv",
]
plusargs = ["+seed=1", "+seed=2"]

# Power on the workload run at 130 MHz: release 2.0's goal scaled by 130/115, the same energy per
# sample (Specification, section Speed grade)
[[goal]]
figure = "power_mw"
max = 18.6

# Faults of this project's own, each planted in a copy of the project by sign-off, where make
# applies the revision's patches again to the faulty RTL
[[fault]]
patch = "tests/faults/lane_saturation_short.patch"
build = "make eco-sources"
fails = "bench"

# Committed views against the changed partition's
[[rebuilt]]
committed = "views/3.1/teq_partition.lef"
built = "build/teq_partition/metal/views/teq_partition.lef"

[[rebuilt]]
committed = "views/3.1/teq_partition_*.lib"
built = "build/teq_partition/metal/views/teq_partition_*.lib"
