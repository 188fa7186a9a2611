# Top routing: antenna cells at the partitions, global route with repair, antenna repair, fill and
# detailed route

source flow/teq_top/corners.tcl
read_db $build/cts.odb
read_constraints
set_kit_rc
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Antenna cells at the partitions
# The partition's abstract has no antenna values, so the router can't see the gates behind its
# inputs, nor count a partition output as the driver of the top's wires. Every partition input
# gets a diode just outside the pin, and every gate that a partition drives gets one beside it.
proc add_diode {net x y} {
    global block diode
    set name "partition_diode_[llength [$block getInsts]]"
    set cell [odb::dbInst_create $block $diode $name]
    $cell setLocation [expr {max(0, $x)}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set_dont_touch [get_cells $name]
}

set diodes 0
foreach part [instances_of teq_partition] {
    set outline [$part getBBox]
    foreach pin [$part getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$pin isInputSignal]} {
            set box [$pin getBBox]
            if {[$box xMin] > [$outline xCenter]} {
                set x [expr {[$outline xMax] + 960}]
            } else {
                set x [expr {[$outline xMin] - 960 - [$diode getWidth]}]
            }
            add_diode $net $x [$box yMin]
            incr diodes
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$part getMaster]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
                incr diodes
            }
        }
    }
}
puts "route: $diodes antenna cells at the partitions"
global_connect
detailed_placement

# Global route
# Crowding Metal2 slows detailed routing most, so the lower layers keep more room in reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_report_file $build/route.congestion.rpt
estimate_parasitics -global_routing
write_summary $build/global_route.summary [report_corners $build/global_route]

# Repair on the routes
repair_design -case_ports
# The flow extracts with the nominal rules, and sign-off's slow corner takes 1.12 times their
# capacitance, which cost a long score-unit path about 0.07 ns: the margin covers that.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -congestion_report_file $build/route.congestion.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build/route.antenna.rpt

# Fill
# Rows still run through the fuse square and the channels between partitions, where the placer
# was only blocked. They are cut back first, so that no filler lands there.
proc cut_rows_under {box} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span xMax] <= [$box xMin] || [$span xMin] >= [$box xMax]
            || [$span yMax] <= [$box yMin] || [$span yMin] >= [$box yMax]} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$span yMin]
        set left [expr {([$box xMin] - [$span xMin]) / $step}]
        set right_x [expr {[$span xMin] + (([$box xMax] - [$span xMin] + $step - 1) / $step) * $step}]
        set right [expr {([$span xMax] - $right_x) / $step}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site [$span xMin] $y $orient HORIZONTAL $left $step
        }
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right $step
        }
    }
}
foreach blockage [$block getBlockages] {
    cut_rows_under [$blockage getBBox]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1

# Antennas left by the detailed route
# The detailed route's layers differ from the global route's, so a few long nets can exceed the
# ratio again. Diodes go in and the changed nets are routed again, for at most three rounds.
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
    set antennas [check_antennas]
    puts "route: $antennas antenna violations after repair round [expr {$round + 1}]"
}
check_antennas -report_file $build/route.antenna.rpt

write_db $build/route.odb
write_def $build/route.def
