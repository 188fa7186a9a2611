# Top finish: the final database, netlist and DEF, then timing on extracted parasitics

source flow/teq_top/corners.tcl
read_db $build/eco.odb
read_constraints
set_kit_rc

# Final views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# Extraction
# The router's own extractor reads about 2% more capacitance than sign-off's from the same rules,
# and up to 17% more on the clock nets in TopMetal1, so OpenROAD extracts the DEF above, as
# sign-off does.
set ::env(EXTRACT_MACROS) $macros
set ::env(EXTRACT_LEF) $partition/teq_partition.lef
set ::env(EXTRACT_DEF) $build/final.def
set ::env(EXTRACT_SPEF) $build/final.spef
exec openroad -no_splash -exit flow/common/extract.tcl >& $build/final.extract.log

# Extracted timing
# The rules are nominal. The slow and fast corners take max and min RC, as in sign-off.
set spread $::env(FLOW_RC_SPREAD)
exec python3 scripts/scale_spef.py $build/final.spef $build/final.max.spef [expr {1 + $spread}]
exec python3 scripts/scale_spef.py $build/final.spef $build/final.min.spef [expr {1 - $spread}]
read_spef -corner slow $build/final.max.spef
read_spef -corner fast $build/final.min.spef
read_spef -corner shift_fast $build/final.min.spef

set figures [report_corners $build/final]
lappend figures antenna_violations [check_antennas -report_file $build/final.antenna.rpt]
write_summary $build/final.summary $figures
