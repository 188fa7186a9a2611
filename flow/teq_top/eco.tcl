# Top repair on the routed design: timing and limits on extracted parasitics, then the touched
# nets routed again

source flow/teq_top/corners.tcl
read_db $build/route.odb
read_constraints
set_kit_rc
set_routing_layers -signal $signal_layers

# Extracted parasitics
set_kit_cut_resistance
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
check_sram_capture_latency slow 160 0.45
check_sram_capture_latency fast 160 0.45
write_summary $build/eco.before.summary [report_corners $build/eco.before]

# Repair
# Fillers leave first, so that new and resized cells find room, and come back before the route.
remove_fillers
global_route -start_incremental
repair_design -case_ports
# The flow extracts with the nominal rules, and sign-off's slow corner takes 1.12 times their
# capacitance, which cost a long score-unit path about 0.07 ns: the margin covers that.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1

# Antennas left by the route, as after the first detailed route
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
    set antennas [check_antennas]
    puts "eco: $antennas antenna violations after repair round [expr {$round + 1}]"
}
puts "eco: [check_antennas -report_file $build/eco.antenna.rpt] antenna violations"

write_db $build/eco.odb
write_def $build/eco.def
