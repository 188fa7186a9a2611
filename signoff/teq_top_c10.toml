# The ten-candidate derivative of the top (Specification, section Ten-candidate derivative)
include = "signoff/teq_top_c10.limits.toml"
patience = 3

design = "designs/teq_top_c10.json"

[files]
synth = "build/teq_top_c10/synth.v"
def = "build/teq_top_c10/final.def"
gds = "build/teq_top_c10/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_top_c10.func.sdc"]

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
lef = "build/teq_partition_c10/views/teq_partition.lef"
gds = "build/teq_partition_c10/final.gds"
lib = { slow = "build/teq_partition_c10/views/teq_partition_slow.lib", typical = "build/teq_partition_c10/views/teq_partition_typ.lib", fast = "build/teq_partition_c10/views/teq_partition_fast.lib" }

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
# Each partition draws what its own sign-off measured on its workload (15.86 mW), rounded up,
# since its timing views carry no power of their own.
macro_mw.teq_partition = 15.9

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
committed = "views/c10/teq_top.lef"
built = "build/teq_top_c10/views/teq_top.lef"

[[rebuilt]]
committed = "views/c10/teq_top_*.lib"
built = "build/teq_top_c10/views/teq_top_*.lib"
