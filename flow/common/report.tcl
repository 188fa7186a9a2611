# Stage reports: a summary of figures, one "name value" a line, beside the tool's own reports

proc write_summary {path figures} {
    set file [open $path w]
    foreach {name value} $figures { puts $file "$name $value" }
    close $file
    foreach {name value} $figures { puts "summary: $name $value" }
}

proc area_figures {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db] getDbuPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    list cells $cells cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area] \
        core_width_um [ord::dbu_to_microns [$core dx]] core_height_um [ord::dbu_to_microns [$core dy]] \
        utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc report_floorplan {prefix} {
    set figures [area_figures]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend figures macro [list [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
    }
    write_summary $prefix.summary $figures
}

proc report_timing_stage {prefix} {
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
    set figures [area_figures]
    lappend figures wns_ns [format %.3f [worst_slack -max]]
    lappend figures tns_ns [format %.3f [total_negative_slack -max]]
    lappend figures hold_wns_ns [format %.3f [worst_slack -min]]
    return $figures
}
