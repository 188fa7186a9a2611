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
