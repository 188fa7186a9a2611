# Partition routing: diodes at the input pins, global route, antenna repair and detailed route

source flow/teq_partition/setup.tcl
source flow/teq_partition/corners.tcl
read_db $build/cts.odb
read_constraints
set_kit_rc

# Input diodes
# The top's wires into the partition's inputs end at gates that the top's antenna check can't
# see, so each input net gets a diode of its own. The diodes start a little way in from the
# edge, clear of the port buffers that line it, and legalization takes them to free sites.
# Brackets stay out of their names, since parasitics written with them escaped are read back
# as bus bits and lost.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set cell [odb::dbInst_create $block $diode antenna_[string map {\[ _ \] {}} [$port getName]]]
    $cell setLocation [expr {[$box xMin] - 40 * [$diode getWidth]}] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr diodes
}
puts "route: $diodes input diodes"
global_connect
detailed_placement
check_placement -verbose

# Global route
# Metal2 and Metal3 carry most pin access, so the router keeps more room on them for the detailed
# route; the capacity that is left still routes the lane band.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/groute.congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner {slow fast shift_fast} { puts "groute: $corner setup [worst_slack -max -scene $corner] hold [worst_slack -min -scene $corner]" }
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
write_summary $build/groute.summary [report_corners $build/groute]
write_db $build/groute.odb
write_def $build/groute.def

# Detailed route
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/route.antenna.rpt

estimate_parasitics -global_routing
write_summary $build/route.summary [report_corners $build/route]
write_db $build/route.odb
write_def $build/route.def
