# The ten-candidate derivative of the partition (Specification, section Ten-candidate derivative)
include = "signoff/teq_partition_c10.limits.toml"
design = "designs/teq_partition_c10.json"

[files]
synth = "build/teq_partition_c10/synth.v"
def = "build/teq_partition_c10/final.def"
gds = "build/teq_partition_c10/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_partition_c10.func.sdc"]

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

# Port budgets from the derivative's trial top placement (Port budgets document, section
# "Ten-candidate derivative")
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "prb_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "sel_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 7.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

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
defines = ["TEQ_CANDIDATES=10"]
plusargs = ["+seed=1", "+seed=2"]

# Faults of this project's own, each planted in a copy of the project by sign-off
[[fault]]
patch = "tests/faults/lane_saturation_short.patch"
fails = "bench"

# Committed views, made by make views from this level's routed layout
[[rebuilt]]
committed = "views/c10/teq_partition.lef"
built = "build/teq_partition_c10/views/teq_partition.lef"

[[rebuilt]]
committed = "views/c10/teq_partition_*.lib"
built = "build/teq_partition_c10/views/teq_partition_*.lib"
