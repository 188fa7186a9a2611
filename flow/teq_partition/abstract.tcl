# Partition abstract for the top: the LEF, and the timing view of the corner in FLOW_CORNER, from
# the routed design and its extracted wires

source flow/teq_partition/setup.tcl
read_db $build/final.odb

# Views are read with the top's own drivers, so the port driver that the SDC gives for the
# partition's sign-off must not be counted into every arc: set_driving_cell is passed over.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::func_sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# Each corner's view reads that corner's parasitics, as sign-off times the partition: max RC at
# slow, min RC at fast, nominal at typical.
array set corner_spef [list slow $build/handoff/max.spef typ $build/final.spef fast $build/handoff/min.spef]
read_spef $corner_spef($corner)

file mkdir $build/views
write_timing_model -library_name teq_partition_$corner $build/views/teq_partition_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $build/views/teq_partition.lef
}
