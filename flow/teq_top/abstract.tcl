# Top abstract for chip integration: the LEF, and the timing view of the corner in FLOW_CORNER, from
# the routed top (or the layout in FLOW_LAYOUT) and its extracted wires, with the partitions by
# their views of the same corner

source flow/teq_top/setup.tcl
set layout [expr {[info exists ::env(FLOW_LAYOUT)] ? $::env(FLOW_LAYOUT) : $build}]
read_db $layout/final.odb

# As for the partition's views, the SDC's port driver is passed over, since the chip's own drivers
# take its place and would otherwise be counted twice into every arc.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::func_sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# Each corner's view reads that corner's parasitics: max RC at slow, min RC at fast
array set corner_spef [list slow $layout/handoff/max.spef typ $layout/final.spef fast $layout/handoff/min.spef]
read_spef $corner_spef($corner)

file mkdir $layout/views
write_timing_model -library_name teq_top_$corner $layout/views/teq_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $layout/views/teq_top.lef
}
