# Top clock trees, timing repair on the built tree and detailed placement

source flow/teq_top/corners.tcl
read_db $build/place.odb
read_sdc constraints/teq_top.func.sdc
set_kit_rc
estimate_parasitics -placement

# Partition latency
# The partitions' views give the delay of their own tree as the insertion delay of the clk pin.
# The tree builder balances that pin against the top's registers, so a partition is reached
# earlier by that much and its registers clock together with the top's link registers.
foreach corner {slow fast} {
    set view [open $partition/teq_partition_$corner.lib]
    set text [read $view]
    close $view
    set latency 0.0
    foreach {match value} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text] {
        set latency [expr {max($latency, $value)}]
    }
    puts [format "clock: partition latency at the %s corner %.3f ns" $corner $latency]
}

# Trees
# Liberty's fanout limit of 8 binds clock nets too, so no cluster of leaves is larger. A limit on
# skew, where the router takes one, comes from the hook file.
array set router_options {clock_tree_synthesis {}}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
set buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}$router_options(clock_tree_synthesis)
set_propagated_clock [all_clocks]

# Constraints again
# The port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/teq_top.func.sdc
estimate_parasitics -placement
report_clock_latency > $build/cts.tree.rpt

# Repair
repair_design
repair_timing -setup -setup_margin 0.05

# The functional constraints hold scan_en at 0, which leaves the shift paths without hold
# checks. It is freed for hold repair alone, so that the chains get their hold buffers too.
# Hold into the SRAMs needs a margin, since their inputs ask for up to 1.1 ns.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_summary $build/cts.summary [report_corners $build/cts]
write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
