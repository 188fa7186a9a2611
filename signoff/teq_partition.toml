include = "signoff/teq_partition.limits.toml"
design = "designs/teq_partition.json"

[files]
synth = "build/teq_partition/synth/teq_partition.v"
def = "build/teq_partition/final/teq_partition.def"
gds = "build/teq_partition/final/teq_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teq_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
