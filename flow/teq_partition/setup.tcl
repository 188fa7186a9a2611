# Views and settings for every stage of the partition

set build build/teq_partition
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# The layout is built for the 130 MHz grade, whose constraints are tighter than the 115 MHz
# grade's in every path, so one layout serves both (Specification, section Speed grade).
set func_sdc constraints/teq_partition_130.func.sdc

# Outline at RTL freeze, width and height in um, and its pins
set outline {1320.0 778.68}
set pins flow/teq_partition/pins.tcl

# One capture register for every SRAM data bit: two coefficient words, a sample and a target
set capture_registers 156

# The ten-candidate derivative replaces these settings with its own
if {[info exists ::env(FLOW_PRODUCT)] && $::env(FLOW_PRODUCT) ne ""} {
    source flow/teq_partition/$::env(FLOW_PRODUCT).tcl
}

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/capture.tcl
set_thread_count 4

# Every stage times at the slow corner, but for the abstract's views
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
read_kit_liberty $corner $macros

# Signals stay on Metal1 to Metal5, so that the top can route over the partition on TopMetal1
set signal_layers Metal2-Metal5
