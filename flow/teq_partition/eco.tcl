# Partition ECO on the routed design: hold margin on extracted wires

source flow/teq_partition/setup.tcl
source flow/teq_partition/corners.tcl
read_db $build/route.odb
read_constraints
set_kit_rc

# Extracted wires
# Hold repair before routing works on estimated wires, and on extracted ones some SRAM inputs,
# ports and scan inputs fall back below the 0.1 ns margin. The repair here times the routed
# wires with the extraction rules that sign-off uses.
set rules $kit_platform/rcx_patterns.rules
set_kit_cut_resistance
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
check_sram_capture_latency slow $capture_registers
check_sram_capture_latency fast $capture_registers
foreach scene {slow fast shift_fast} { puts "eco: before, $scene setup [worst_slack -max -scene $scene] hold [worst_slack -min -scene $scene]" }

# Hold
set block [ord::get_db_block]
foreach inst [$block getInsts] { set master([$inst getName]) [[$inst getMaster] getName] }
global_route -start_incremental
repair_timing -hold -hold_margin 0.1

# Only the new and resized cells move, and only their nets are routed again
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master($name)] && $master($name) eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held $inst }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "eco: [llength $changed] cells new or resized"
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/eco.antenna.rpt

write_db $build/eco.odb
write_def $build/eco.def

set_kit_cut_resistance
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
write_summary $build/eco.summary [report_corners $build/eco]
