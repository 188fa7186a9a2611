# Partition clock tree, repair behind it and detailed placement

source flow/teq_partition/setup.tcl
source flow/teq_partition/corners.tcl
read_db $build/place.odb
set sdc $func_sdc
read_sdc $sdc
set_kit_rc

# Spare flops as sinks of the tree
source flow/common/spares.tcl
clock_spare_flops clk

# Clock tree
# The cells' fanout limit of 8 holds on clock nets too, so no cluster or tree buffer drives more.
# Clusters may span 150 um, and every cluster is driven by the smallest buffer, which costs more
# leaves but draws least (Specification, section Power). The skew bound keeps the builder from
# trading skew for slack at the port registers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_buffer sg13g2_buf_2 -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_skew 0.15
set_propagated_clock [all_clocks]
report_clock_skew

# Both modes, with the port budgets now counted from the tree's mean arrival
read_constraints
estimate_parasitics -placement
check_sram_capture_latency slow $capture_registers
check_sram_capture_latency fast $capture_registers
foreach scene {slow fast shift_fast} { puts "tree: $scene setup [worst_slack -max -scene $scene] hold [worst_slack -min -scene $scene]" }

# Repair behind the tree
# Design repair keeps the buffer trees of scan_en and of the synchronized reset within the
# limits once the tree's cells have pushed their buffers aside. scan_en is held by case
# analysis, so it is repaired only with -case_ports.
repair_design -case_ports
repair_timing -setup
detailed_placement

# Hold
# The SRAMs want 0.85 ns of hold on the address and 1.1 ns on data at the slow corner, and their
# fast model leaves little between that and a miss once the wires are extracted, so every end
# keeps 0.1 ns.
repair_timing -hold -hold_margin 0.1
detailed_placement

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_summary $build/cts.summary [report_corners $build/cts]
write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
