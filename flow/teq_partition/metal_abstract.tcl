# Partition abstract of the metal-only change: the LEF and the timing view of the corner in
# FLOW_CORNER, from the changed layout in FLOW_LAYOUT and its extracted wires

# This is abstract.tcl on another layout. It is kept apart because a change to abstract.tcl would
# write the released views again, and every stage of the top hashes them.
source flow/teq_partition/setup.tcl
set layout [expr {[info exists ::env(FLOW_LAYOUT)] ? $::env(FLOW_LAYOUT) : "$build/metal"}]
read_db $layout/final.odb

# The SDC's port driver is passed over, as in the release's views
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::func_sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# Max RC at slow, min RC at fast, nominal at typical
array set corner_spef [list slow $layout/handoff/max.spef typ $layout/final.spef fast $layout/handoff/min.spef]
read_spef $corner_spef($corner)

file mkdir $layout/views
write_timing_model -library_name teq_partition_$corner $layout/views/teq_partition_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $layout/views/teq_partition.lef
}
