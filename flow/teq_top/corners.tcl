# Slow and fast corners and both modes in one session, for the stages from the clock tree on

source flow/teq_top/setup.tcl

# The setup has read the slow views. The fast ones join here, and each scene takes its own
# libraries, so that a hold buffer placed at the fast corner is never paid for unseen at the
# slow one. Each partition view was written in a session of its own corner.
read_kit_liberty fast $macros
read_liberty $partition/teq_partition_fast.lib

proc libraries_of {corner} {
    global cell_corner sram_corner
    set names {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {[string match *_$cell_corner($corner) $name] || [string match *_$sram_corner($corner) $name]
            || $name eq "teq_partition_$corner"} {
            lappend names $name
        }
    }
    return $names
}

set_mode func
define_scene slow -mode func -liberty [libraries_of slow]
define_scene fast -mode func -liberty [libraries_of fast]

# Shift joins at the fast corner alone, since its 40 ns period leaves setup no matter. The
# chains link each Q straight to the next scan input, and the reset bypass makes rst_n reach every
# clear, which the functional constraints hold off by case analysis. Port budgets count from the
# mean arrival at the registers, so the constraints are read once the tree stands.
proc read_constraints {} {
    set ::clock_tree_built 1
    set_mode shift
    define_scene shift_fast -mode shift -liberty [libraries_of fast]
    read_sdc constraints/teq_top.shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
    read_sdc $::func_sdc
    apply_port_budgets
    set_propagated_clock [all_clocks]
}

# Setup and hold at each corner, with the worst paths of each, and the figures of the summary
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
    report_checks -path_delay min -scenes shift_fast -group_path_count 20 -sort_by_slack > $prefix.shift.hold.rpt
    lappend figures shift_hold_wns_ns [format %.3f [worst_slack -min -scene shift_fast]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
    report_clock_skew > $prefix.skew.rpt
    report_clock_latency -include_internal_latency > $prefix.latency.rpt
    return $figures
}
