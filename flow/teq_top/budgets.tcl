# Top-side time at each partition port on the placed top, the worst of the four instances

source flow/teq_top/setup.tcl
read_db $build/place.odb
read_sdc $::func_sdc
set_kit_rc
estimate_parasitics -placement

set clock [lindex [get_clocks clk] 0]
set usable [expr {[get_property $clock period] - 0.26}]
array set share {}
array set where {}
foreach inst [get_cells -filter "ref_name == teq_partition"] {
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk}} continue
        set ends [find_timing_paths -through $pin -path_delay max]
        if {![llength $ends]} continue
        set path [lindex $ends 0]
        set at_pin ""
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} { set at_pin [get_property $point arrival] }
        }
        if {$at_pin eq ""} continue
        if {[get_property $pin direction] eq "input"} {
            set time $at_pin
        } else {
            set time [expr {$usable - [get_property $path slack] - $at_pin}]
        }
        if {![info exists share($port)] || $time > $share($port)} {
            set share($port) $time
            set where($port) [get_full_name $inst]
        }
    }
}

set file [open $build/budgets.tsv w]
puts $file "port\tdirection\ttop_ns\tinstance"
foreach port [lsort -dictionary [array names share]] {
    set direction [get_property [lindex [get_lib_pins */teq_partition/$port] 0] direction]
    puts $file [format "%s\t%s\t%.3f\t%s" $port $direction $share($port) $where($port)]
}
close $file
puts "budgets: [array size share] ports written to $build/budgets.tsv"
