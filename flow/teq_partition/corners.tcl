# Slow and fast corners in one session, for the stages from the clock tree on. The setup has read
# the slow views; the fast ones are added here, and each scene takes its own libraries, so that
# a hold buffer placed at the fast corner is never paid for unseen at the slow one.

read_kit_liberty fast $macros

proc libraries_of {corner} {
    global cell_corner sram_corner
    set names {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {[string match *_$cell_corner($corner) $name] || [string match *_$sram_corner($corner) $name]} {
            lappend names $name
        }
    }
    return $names
}

set_mode func
define_scene slow -mode func -liberty [libraries_of slow]
define_scene fast -mode func -liberty [libraries_of fast]

# Both modes behind the tree. Shift is timed at the fast corner alone: its 40 ns period leaves
# setup far from binding, but its chains link each Q straight to the next flop's scan input,
# which the functional constraints hold off by case analysis. Port budgets count from the mean
# arrival at the registers, which the tree has fixed, so the constraints are read after it is
# built. Each mode's scene must exist before its SDC is read, or the budgets find no arrival to
# count from.
proc read_constraints {} {
    set ::clock_tree_built 1
    set_mode shift
    define_scene shift_fast -mode shift -liberty [libraries_of fast]
    read_sdc constraints/teq_partition.shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
    read_sdc $::func_sdc
    set_propagated_clock [all_clocks]
}

# Setup and hold at both corners, with the worst paths of each, as figures for the summary
proc report_corners {prefix} {
    set figures [area_figures]
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -format full_clock_expanded > $prefix.$corner.setup.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -format full_clock_expanded > $prefix.$corner.hold.rpt
        lappend figures ${corner}_wns_ns [format %.3f [worst_slack -max -scene $corner]]
        lappend figures ${corner}_tns_ns [format %.3f [total_negative_slack -max -scene $corner]]
        lappend figures ${corner}_hold_wns_ns [format %.3f [worst_slack -min -scene $corner]]
        lappend figures ${corner}_hold_tns_ns [format %.3f [total_negative_slack -min -scene $corner]]
    }
    lappend figures shift_hold_wns_ns [format %.3f [worst_slack -min -scene shift_fast]]

    # Data port paths under their budgets, the partition's own headroom at its ports
    set inputs [lsearch -all -inline -not [lmap port [all_inputs -no_clocks] { get_full_name $port }] rst_n]
    foreach {name side} {input_wns_ns -from output_wns_ns -to} {
        set ports [expr {$side eq "-from" ? [get_ports $inputs] : [all_outputs]}]
        set path [find_timing_paths $side $ports -path_delay max -scenes slow -sort_by_slack -group_path_count 1]
        lappend figures $name [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
    report_clock_skew > $prefix.skew.rpt
    return $figures
}
