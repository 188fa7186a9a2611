# Views and settings for every stage of the top

set build build/teq_top
set partition build/teq_partition/views
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
set_thread_count 4

set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
read_kit_liberty $corner $macros
read_liberty $partition/teq_partition_$corner.lib

# The top routes up to TopMetal1 and keeps TopMetal2 for the grid
set signal_layers Metal2-TopMetal1
