# Partition spare cells: clusters among the registers, after global placement

source flow/teq_partition/setup.tcl
source flow/common/spares.tcl
read_db $build/global.odb

# Registers that global placement left on a block land elsewhere, so clusters go where the
# legalizer puts the registers.
detailed_placement

# A reach of 140 um from each site leaves 10 um for the legalizer's and the later stages' moves
# within the 150 um that a metal-only change may need to span.
set figures [insert_spare_clusters 250 140]
lappend figures reserved_outputs [reserve_spare_outputs]
write_summary $build/spares.summary $figures
write_db $build/spares.odb
write_def $build/spares.def
