# Top spare cells: clusters among the registers after global placement, and the layout revision kept

source flow/teq_top/setup.tcl
source flow/common/spares.tcl
read_db $build/global.odb

# Registers that global placement left on a block land elsewhere, so clusters go where the
# legalizer puts the registers.
detailed_placement
set revision_cells [keep_revision_cells]

set figures [insert_spare_clusters 250 140]
lappend figures revision_cells $revision_cells
lappend figures reserved_outputs [expr {[reserve_revision_outputs] + [reserve_spare_outputs]}]
write_summary $build/spares.summary $figures
write_db $build/spares.odb
write_def $build/spares.def
