# Setup paths of one level by class, from a sign-off run's layout and parasitics at the slow corner
#
# CLASS_LEVEL (teq_partition or teq_top), CLASS_RUN (the sign-off run's folder), CLASS_SDC,
# CLASS_OUT (table of every endpoint within CLASS_WINDOW ns of failing, worst path each)

set level $::env(CLASS_LEVEL)
set run $::env(CLASS_RUN)
set window [expr {[info exists ::env(CLASS_WINDOW)] ? $::env(CLASS_WINDOW) : 1.5}]
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

source flow/common/kit.tcl
set_thread_count 4

read_kit_liberty slow $macros
if {$level eq "teq_top"} { read_liberty build/teq_partition/views/teq_partition_slow.lib }
read_db $run/layout/final.odb
set spef $run/parasitics/slow_1p08V_125C.spef
if {![file exists $spef]} { error "missing $spef" }
read_spef $spef

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Class of a path from its start and end pins
proc instance_of {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} { return "" }
    get_cells -of_objects $pin
}

proc master_of {cell} {
    if {$cell eq ""} { return "" }
    get_property $cell ref_name
}

proc path_class {start end} {
    set start_cell [instance_of $start]
    set end_cell [instance_of $end]
    set start_master [master_of $start_cell]
    set end_master [master_of $end_cell]
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
    if {$start_master eq "teq_partition" || $end_master eq "teq_partition"} { return "partition crossing" }
    if {[string match RM_IHPSG13_* $start_master]} { return "SRAM read" }
    if {[string match RM_IHPSG13_* $end_master]} { return "SRAM input" }
    if {$start_cell eq ""} { return "input port" }
    if {$end_cell eq ""} { return "output port" }
    if {[string match *lgcp* $end_master]} { return "clock gate enable" }
    if {[string match u_score.u_welford* $end_name]} { return "Welford multiplier" }
    if {[string match u_probe_filter.* $end_name]} { return "probe filter" }
    if {[string match g_lane* $end_name]} { return "lane" }
    return "other: [lindex [split $end_name .] 0]"
}

set paths [find_timing_paths -path_delay max -slack_max $window -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set file [open $::env(CLASS_OUT) w]
puts $file "class\tslack_ns\tstart\tend\tx_um\ty_um"
set counted 0
set worst [dict create]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    set x -
    set y -
    set cell [instance_of $end]
    if {$cell eq ""} { set cell [instance_of $start] }
    if {$cell ne ""} {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && $inst ne ""} {
            lassign [$inst getLocation] x y
            set x [format %.0f [expr {$x / 1000.0}]]
            set y [format %.0f [expr {$y / 1000.0}]]
        }
    }
    puts $file [format "%s\t%.3f\t%s\t%s\t%s\t%s" $class [get_property $path slack] [get_full_name $start] [get_full_name $end] $x $y]
    if {![dict exists $worst $class]} { dict set worst $class [list $start $end] }
    incr counted
}
close $file

# Worst path of each class, with the clock paths of both ends
set report [file rootname $::env(CLASS_OUT)].paths.rpt
close [open $report w]
dict for {class ends} $worst {
    lassign $ends start end
    set file [open $report a]
    puts $file "Class: $class"
    close $file
    report_checks -path_delay max -through $start -to $end -format full_clock_expanded -fields {cap slew fanout} -digits 3 >> $report
}

puts "classes: $counted endpoints within $window ns of failing at the slow corner"
