# Top clock trees, timing repair on the built tree and detailed placement

source flow/teq_top/corners.tcl
read_db $build/place.odb
read_sdc $::func_sdc
apply_port_budgets
set_kit_rc
estimate_parasitics -placement

# Partition latency
# The partitions' views give the delay of their own tree as the insertion delay of the clk pin.
# The tree builder balances that pin against the top's registers, so a partition is reached
# earlier by that much and its registers clock together with the top's link registers. The
# figure printed is the view's delay at the sharpest clock edge.
foreach corner {slow fast} {
    set view [open $partition/teq_partition_$corner.lib]
    set text [read $view]
    close $view
    set latency 0.0
    regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text match latency
    puts [format "clock: partition latency at the %s corner %.3f ns" $corner $latency]
}

# Spare flops as sinks of the tree
source flow/common/spares.tcl
clock_spare_flops clk

# Trees
# Liberty's fanout limit of 8 binds clock nets too, so no cluster of leaves is larger. A limit on
# skew, where the router takes one, comes from the hook file.
array set router_options {clock_tree_synthesis {}}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
set buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$router_options(clock_tree_synthesis)
set_propagated_clock [all_clocks]

# Useful skew at the accumulator reads
# The accumulator SRAMs are 784 um wide, so their read data crosses the strip to the Welford
# stage after the capture register. A buffer behind each capture gate clocks those registers
# later, which gives part of the read's slack to that next path (Specification, section Speed
# grade).
foreach memory {0 1} {
    delay_capture_clock "u_score.u_accum.g_macro\\\[$memory\\\].u_sram.u_capture_gate.u_cell" sg13g2_buf_2
}

# Score memory read
# Its 32 capture registers sit beside the macro's clock pin, and in one rebuild the route left
# them 0.055 ns ahead of the SRAM, past the 0.05 ns that the read allows. The same buffer behind
# their gate keeps them after it.
delay_capture_clock "u_score.u_memory.u_sram.u_capture_gate.u_cell" sg13g2_buf_2

# Both modes, with the port budgets now counted from the tree's mean arrival
read_constraints
estimate_parasitics -placement
check_sram_capture_latency slow 160 0.45
check_sram_capture_latency fast 160 0.45
report_clock_latency -include_internal_latency > $build/cts.tree.rpt

# Repair
# Design repair keeps the buffer trees of scan_en and of the synchronized resets within the
# limits once the clock buffers have pushed their cells aside. scan_en is held by case analysis,
# so it is repaired only with -case_ports.
repair_design -case_ports
repair_timing -setup -setup_margin 0.05
detailed_placement

# Hold into the SRAMs needs a margin, since their inputs ask for up to 1.1 ns at the slow corner.
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_summary $build/cts.summary [report_corners $build/cts]
write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
