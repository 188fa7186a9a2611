# Partition finish: fill, checks of the routed design, final views and the extracted timing

source flow/teq_partition/setup.tcl
source flow/teq_partition/corners.tcl
read_db $build/eco.odb
read_constraints
set_kit_rc

# Fill
# Plain fill cells only: the kit's decap cells break rule M1.b beside some neighbours.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# Checks
detailed_route -check_only -output_drc $build/final.drc.rpt
check_antennas -report_file $build/final.antenna.rpt

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v

# Extraction
# The router's own extractor reads about 3% more capacitance than sign-off's from the same rules,
# so OpenROAD extracts the DEF above, as sign-off does.
set ::env(EXTRACT_MACROS) $macros
set ::env(EXTRACT_LEF) {}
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

# Static drop with the default activity, fed at the TopMetal1 pins
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow
}
write_summary $build/final.summary $figures
