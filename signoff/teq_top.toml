include = "signoff/teq_top.limits.toml"
design = "designs/teq_top.json"
patience = 3

[files]
synth = "build/teq_top/synth.v"
def = "build/teq_top/final.def"
gds = "build/teq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teq_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "teq_partition"
lef = "build/teq_partition/views/teq_partition.lef"
gds = "build/teq_partition/final.gds"
lib = { slow = "build/teq_partition/views/teq_partition_slow.lib", typical = "build/teq_partition/views/teq_partition_typ.lib", fast = "build/teq_partition/views/teq_partition_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["apb_rst_n", "rst_n"]
modes = ["func"]
reason = "resets are released through two-flop synchronizers in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Core reset, budgeted like the links it crosses
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.3]
