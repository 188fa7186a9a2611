# Timing of one level, mode and corner from the hand-off files in HANDOFF_DIR alone, with the kit's
# cell and SRAM views

set views $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set suffix [expr {[info exists ::env(HANDOFF_SUFFIX)] ? $::env(HANDOFF_SUFFIX) : ""}]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set reports $::env(HANDOFF_REPORTS)
set name $reports/$level.$mode.$corner

source flow/common/kit.tcl
set_thread_count 4

# Views
if {$level eq "teq_partition"} {
    read_kit_liberty $corner {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
} else {
    read_kit_liberty $corner {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
    read_liberty $views/teq_partition${suffix}_$corner.lib
}
read_verilog $views/$level$suffix.v
link_design $level

# Parasitics and constraints
# The SPEF is read again after the SDC, whose port loads are timed wrongly until it is.
set parasitics $views/$level$suffix.[dict get {slow max typ nominal fast min} $corner].spef
read_spef $parasitics
read_sdc $views/$level$suffix.$mode.$corner.sdc
read_spef $parasitics

# Every driver with a load has its wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "unparsed annotation report: $annotation" }
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} { continue }
    set object [get_pins -quiet $driver]
    if {$object eq ""} { set object [get_ports $driver] }
    set net [get_nets -of_objects $object]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { lappend loaded $driver }
}
if {[llength $loaded]} { error "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]" }

# Worst setup and hold
file mkdir $reports
set table [open $name.tsv w]
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -format full_clock_expanded > $name.$check.rpt
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    set row [list $level $mode $corner $check [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $table [join $row \t]
    puts "handoff: $row"
}
close $table
