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

# Extracted timing
set_kit_cut_resistance
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set figures [report_corners $build/final]

# Static drop with the default activity, fed at the TopMetal1 pins
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow
}
write_summary $build/final.summary $figures
