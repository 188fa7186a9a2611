# Views of the slow and the fast corner together, for the stages from the clock tree on

set build build/teq_top
set partition build/teq_partition/views
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
set_thread_count 4

# Setup is repaired at the slow corner and hold at the fast one in the same session, so that a
# hold buffer never costs setup unseen. Each partition view was written in a session of its own
# corner and goes into that corner only.
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner [kit_view lib sg13g2_stdcell_$cell_corner($corner).lib sg13g2_stdcell]
    foreach macro $macros {
        read_liberty -corner $corner [kit_view lib ${macro}_$sram_corner($corner).lib sg13g2_sram]
    }
    read_liberty -corner $corner $partition/teq_partition_$corner.lib
}

set signal_layers Metal2-TopMetal1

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
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
    report_clock_skew > $prefix.skew.rpt
    report_clock_latency -include_internal_latency > $prefix.latency.rpt
    return $figures
}
