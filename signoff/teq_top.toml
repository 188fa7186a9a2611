include = "signoff/teq_top.limits.toml"
patience = 3

design = "designs/teq_top.json"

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

# Resets
# rst_n is asserted at once and released through two flops: the top's own reset synchronizer on
# clk, whose output also clears a reset register for each partition's rst_n pin, and a copy on
# apb_clk for the bridge. apb_rst_n needs no entry, since the constraints time it against
# apb_clk, the clock of its synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_apb_core_up.stage1", "u_apb_core_up.stage2"]
modes = ["func"]
reason = "the core reset reaches only the flops of the top's reset synchronizers for it, which release it on clk and on apb_clk; the partitions' reset registers take the synchronized reset"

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

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_core.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.held_addr", "u_apb_slave.held_write", "u_apb_slave.held_wdata", "u_apb_core.core_rdata", "u_apb_core.core_error"]
reason = "held stable while the request or the acknowledge stands, and loaded on the other side only after that handshake signal has been synchronized"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB accesses are word aligned, so the byte address bits are ignored"

# Supplies
# TopMetal2 is the kit's top metal, so the chip can feed the top only where its straps meet the
# outline. Each strap that reaches the west or the east edge is fed at that end; those that stop at
# the fuse square take their current from the east end and from the TopMetal1 stripes.
[power]
# Each partition draws what its own sign-off measured on its workload (15.63 mW in release 6.0),
# rounded up, since its timing views carry no power of their own (make macro-power).
macro_mw.teq_partition = 15.7
sources.VDD = [
    ["TopMetal2", 4.38, 406.00], ["TopMetal2", 4.38, 438.40], ["TopMetal2", 4.38, 488.80],
    ["TopMetal2", 4.38, 539.20], ["TopMetal2", 4.38, 589.60], ["TopMetal2", 4.38, 640.00],
    ["TopMetal2", 4.38, 690.40], ["TopMetal2", 4.38, 740.80], ["TopMetal2", 4.38, 791.20],
    ["TopMetal2", 4.38, 841.60], ["TopMetal2", 4.38, 892.00], ["TopMetal2", 4.38, 942.40],
    ["TopMetal2", 4.38, 992.80], ["TopMetal2", 4.38, 1043.20], ["TopMetal2", 4.38, 1093.60],
    ["TopMetal2", 4.38, 1144.00], ["TopMetal2", 4.38, 1194.40], ["TopMetal2", 4.38, 1244.80],
    ["TopMetal2", 4.38, 1295.20], ["TopMetal2", 4.38, 1345.60], ["TopMetal2", 4.38, 1396.00],
    ["TopMetal2", 4.38, 1446.40], ["TopMetal2", 4.38, 1496.80], ["TopMetal2", 4.38, 1547.20],
    ["TopMetal2", 4.38, 1597.60], ["TopMetal2", 4.38, 1648.00], ["TopMetal2", 4.38, 1698.40],
    ["TopMetal2", 4.38, 1748.80], ["TopMetal2", 4.38, 1799.20], ["TopMetal2", 4.38, 1849.60],
    ["TopMetal2", 4.38, 1900.00], ["TopMetal2", 4.38, 1950.40], ["TopMetal2", 4.38, 2000.80],
    ["TopMetal2", 4.38, 2051.20], ["TopMetal2", 2941.38, 35.20], ["TopMetal2", 2941.38, 85.60],
    ["TopMetal2", 2941.38, 136.00], ["TopMetal2", 2941.38, 186.40], ["TopMetal2", 2941.38, 236.80],
    ["TopMetal2", 2941.38, 287.20], ["TopMetal2", 2941.38, 337.60], ["TopMetal2", 2941.38, 388.00],
    ["TopMetal2", 2941.38, 438.40], ["TopMetal2", 2941.38, 488.80], ["TopMetal2", 2941.38, 539.20],
    ["TopMetal2", 2941.38, 589.60], ["TopMetal2", 2941.38, 640.00], ["TopMetal2", 2941.38, 690.40],
    ["TopMetal2", 2941.38, 740.80], ["TopMetal2", 2941.38, 791.20], ["TopMetal2", 2941.38, 841.60],
    ["TopMetal2", 2941.38, 892.00], ["TopMetal2", 2941.38, 942.40], ["TopMetal2", 2941.38, 992.80],
    ["TopMetal2", 2941.38, 1043.20], ["TopMetal2", 2941.38, 1093.60], ["TopMetal2", 2941.38, 1144.00],
    ["TopMetal2", 2941.38, 1194.40], ["TopMetal2", 2941.38, 1244.80], ["TopMetal2", 2941.38, 1295.20],
    ["TopMetal2", 2941.38, 1345.60], ["TopMetal2", 2941.38, 1396.00], ["TopMetal2", 2941.38, 1446.40],
    ["TopMetal2", 2941.38, 1496.80], ["TopMetal2", 2941.38, 1547.20], ["TopMetal2", 2941.38, 1597.60],
    ["TopMetal2", 2941.38, 1648.00], ["TopMetal2", 2941.38, 1698.40], ["TopMetal2", 2941.38, 1748.80],
    ["TopMetal2", 2941.38, 1799.20], ["TopMetal2", 2941.38, 1849.60], ["TopMetal2", 2941.38, 1900.00],
    ["TopMetal2", 2941.38, 1950.40], ["TopMetal2", 2941.38, 2000.80], ["TopMetal2", 2941.38, 2051.20],
]
sources.VSS = [
    ["TopMetal2", 4.38, 413.20], ["TopMetal2", 4.38, 463.60], ["TopMetal2", 4.38, 514.00],
    ["TopMetal2", 4.38, 564.40], ["TopMetal2", 4.38, 614.80], ["TopMetal2", 4.38, 665.20],
    ["TopMetal2", 4.38, 715.60], ["TopMetal2", 4.38, 766.00], ["TopMetal2", 4.38, 816.40],
    ["TopMetal2", 4.38, 866.80], ["TopMetal2", 4.38, 917.20], ["TopMetal2", 4.38, 967.60],
    ["TopMetal2", 4.38, 1018.00], ["TopMetal2", 4.38, 1068.40], ["TopMetal2", 4.38, 1118.80],
    ["TopMetal2", 4.38, 1169.20], ["TopMetal2", 4.38, 1219.60], ["TopMetal2", 4.38, 1230.00],
    ["TopMetal2", 4.38, 1270.00], ["TopMetal2", 4.38, 1320.40], ["TopMetal2", 4.38, 1370.80],
    ["TopMetal2", 4.38, 1421.20], ["TopMetal2", 4.38, 1471.60], ["TopMetal2", 4.38, 1522.00],
    ["TopMetal2", 4.38, 1572.40], ["TopMetal2", 4.38, 1622.80], ["TopMetal2", 4.38, 1673.20],
    ["TopMetal2", 4.38, 1723.60], ["TopMetal2", 4.38, 1774.00], ["TopMetal2", 4.38, 1824.40],
    ["TopMetal2", 4.38, 1874.80], ["TopMetal2", 4.38, 1925.20], ["TopMetal2", 4.38, 1975.60],
    ["TopMetal2", 4.38, 2026.00], ["TopMetal2", 4.38, 2076.40], ["TopMetal2", 2941.38, 10.00],
    ["TopMetal2", 2941.38, 60.40], ["TopMetal2", 2941.38, 110.80], ["TopMetal2", 2941.38, 161.20],
    ["TopMetal2", 2941.38, 211.60], ["TopMetal2", 2941.38, 262.00], ["TopMetal2", 2941.38, 312.40],
    ["TopMetal2", 2941.38, 362.80], ["TopMetal2", 2941.38, 413.20], ["TopMetal2", 2941.38, 463.60],
    ["TopMetal2", 2941.38, 514.00], ["TopMetal2", 2941.38, 564.40], ["TopMetal2", 2941.38, 614.80],
    ["TopMetal2", 2941.38, 665.20], ["TopMetal2", 2941.38, 715.60], ["TopMetal2", 2941.38, 766.00],
    ["TopMetal2", 2941.38, 816.40], ["TopMetal2", 2941.38, 866.80], ["TopMetal2", 2941.38, 917.20],
    ["TopMetal2", 2941.38, 967.60], ["TopMetal2", 2941.38, 1018.00], ["TopMetal2", 2941.38, 1068.40],
    ["TopMetal2", 2941.38, 1118.80], ["TopMetal2", 2941.38, 1169.20], ["TopMetal2", 2941.38, 1219.60],
    ["TopMetal2", 2941.38, 1270.00], ["TopMetal2", 2941.38, 1320.40], ["TopMetal2", 2941.38, 1370.80],
    ["TopMetal2", 2941.38, 1421.20], ["TopMetal2", 2941.38, 1471.60], ["TopMetal2", 2941.38, 1522.00],
    ["TopMetal2", 2941.38, 1572.40], ["TopMetal2", 2941.38, 1622.80], ["TopMetal2", 2941.38, 1673.20],
    ["TopMetal2", 2941.38, 1723.60], ["TopMetal2", 2941.38, 1774.00], ["TopMetal2", 2941.38, 1824.40],
    ["TopMetal2", 2941.38, 1874.80], ["TopMetal2", 2941.38, 1925.20], ["TopMetal2", 2941.38, 1975.60],
    ["TopMetal2", 2941.38, 2026.00], ["TopMetal2", 2941.38, 2076.40],
]

# Power on the workload run, release 2.0's goal (Specification, section Power)
[[goal]]
figure = "power_mw"
max = 84.0

# The kit's extra DRC rules had not finished after 55 minutes on the top's 6.2 mm2; a release
# leaves them out for a block of this size, and every other run now does the same.
[decks]
extra_rules = false

# Faults of this project's own, each planted in a copy of the project by sign-off
[[fault]]
patch = "tests/faults/bridge_without_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/running_bit_at_window_end.patch"
fails = "bench"

# Committed views, made by make views from this level's routed layout
[[rebuilt]]
committed = "views/teq_top.lef"
built = "build/teq_top/views/teq_top.lef"

[[rebuilt]]
committed = "views/teq_top_*.lib"
built = "build/teq_top/views/teq_top_*.lib"
