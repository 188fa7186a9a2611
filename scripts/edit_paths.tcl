# Worst setup (slow) and hold (fast) path through each net of a metal-only edit, on one layout
# (EDIT_LAYOUT) of a level (EDIT_LEVEL, the top unless given) with its extracted parasitics: the
# nets listed in EDIT_NETS that the layout has

set level [expr {[info exists ::env(EDIT_LEVEL)] ? $::env(EDIT_LEVEL) : "teq_top"}]
if {$level eq "teq_partition"} { source flow/teq_partition/setup.tcl }
source flow/$level/corners.tcl
set layout $::env(EDIT_LAYOUT)
read_db $layout/final.odb
read_constraints
read_spef $layout/final.spef

set file [open $::env(EDIT_NETS)]
set names [split [string trim [read $file]] \n]
close $file

foreach name $names {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
        puts "edit_paths: $name absent"
        continue
    }
    set slacks {}
    foreach {scene delay} {slow max fast min} {
        set path [find_timing_paths -through $net -path_delay $delay -scenes $scene -group_path_count 1]
        if {[llength $path]} {
            set path [lindex $path 0]
            lappend slacks [format "%s %+.3f to %s" $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        } else {
            lappend slacks "$delay none"
        }
    }
    puts "edit_paths: $name [join $slacks {, }]"
}
