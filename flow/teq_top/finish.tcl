# Top finish: the final database, netlist and DEF, then timing on extracted parasitics

source flow/teq_top/corners.tcl
read_db $build/eco.odb
read_constraints
set_kit_rc

# Final views
# They are written before extraction, which drops the router's patches from the database.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# Extracted timing
set_kit_cut_resistance
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

set figures [report_corners $build/final]
lappend figures antenna_violations [check_antennas -report_file $build/final.antenna.rpt]
write_summary $build/final.summary $figures
