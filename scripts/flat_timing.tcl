# Flat timing of the top with the partition netlist in its four instances, in the mode of FLAT_MODE

set mode $::env(FLAT_MODE)
set out $::env(FLAT_DIR)
set corners {slow fast}
set rc {slow max fast min}
set partitions {u_part0 u_part1 u_part2 u_part3}
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

source flow/common/kit.tcl
set_thread_count 4

# Views and netlists
# The partition is linked from its netlist, never from its abstract, so that every path through
# an instance is timed on its own cells.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [kit_view lib sg13g2_stdcell_$cell_corner($corner).lib sg13g2_stdcell]
    foreach macro $macros {
        read_liberty -corner $corner [kit_view lib ${macro}_$sram_corner($corner).lib sg13g2_sram]
    }
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier teq_top

# Parasitics
# Each level's max and min RC files, scaled from the nominal extraction of its finish stage
proc read_parasitics {} {
    global corners rc partitions read_files
    set read_files {}
    foreach corner $corners {
        set file [dict get $rc $corner].spef
        foreach inst $partitions {
            read_spef -corner $corner -path $inst $::env(FLAT_PARTITION_PARASITICS)/$file
            lappend read_files $corner $inst $::env(FLAT_PARTITION_PARASITICS)/$file
        }
        read_spef -corner $corner $::env(FLAT_TOP_PARASITICS)/$file
        lappend read_files $corner top $::env(FLAT_TOP_PARASITICS)/$file
    }
}
read_parasitics

# Files read into each instance, for the check that the session timed the layouts it was given
set file [open $out/$mode.inputs.tsv w]
puts $file "corner\tinstance\tfile"
foreach inst $partitions { puts $file "-\t$inst\t$::env(FLAT_PARTITION_NETLIST)" }
puts $file "-\ttop\t$::env(FLAT_TOP_NETLIST)"
foreach {corner inst path} $read_files { puts $file "$corner\t$inst\t$path" }
close $file

# Constraints
# The clocks are propagated before the SDC is read, so that its port delays count from the mean
# arrival at the registers. The port loads of the SDC need the parasitics read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Drivers without parasitics
# Only a driver whose net has no load may lack parasitics (the history SRAM's unread data bits,
# the spare cells' open outputs, the unused revision tie cells and the two low APB address bits).
# Any other would leave its slack unmeasured, so the run stops on it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "unparsed annotation report: $annotation" }
set file [open $out/$mode.unannotated.tsv w]
puts $file "driver\tnet\tloads"
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "unannotated driver not found: $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        puts $file "$name\t-\t0"
        continue
    }
    set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    puts $file [format "%s\t%s\t%d" $name [get_full_name $net] $loads]
    if {$loads > 0} { lappend loaded $name }
}
close $file
if {[llength $loaded] > 0} { error "[llength $loaded] drivers with loads have no parasitics: [join [lrange $loaded 0 9] { }]" }

# Worst setup and hold
set file [open $out/$mode.worst.tsv w]
puts $file "mode\tcorner\tcheck\tslack_ns\tendpoints_failing"
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set slack [worst_slack -$side -corner $corner]
        set failing [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
        puts $file [format "%s\t%s\t%s\t%.3f\t%d" $mode $corner $check $slack $failing]
        report_checks -path_delay $side -corner $corner -group_path_count 5 -format full_clock_expanded \
            > $out/$mode.$corner.$check.rpt
    }
}
close $file

# Register clock arrivals
# The early and late arrival of the rising edge at every register's clock pin, per corner.
proc rising_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string trim $line] -> clock early late]} {
            lappend found $clock $early $late
        }
    }
    return $found
}

set file [open $out/$mode.arrivals.tsv w]
puts $file "corner\tclock\tinstance\tregister\tearly_ns\tlate_ns"
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [expr {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0 ? [lindex [split $name /] 0] : "top"}]
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    foreach corner $corners {
        set arrivals [rising_arrival $pin $corner]
        if {![llength $arrivals]} { puts $file "$corner\t-\t$inst\t[file dirname $name]\t-\t-" }
        foreach {clock early late} $arrivals {
            puts $file "$corner\t$clock\t$inst\t[file dirname $name]\t$early\t$late"
        }
    }
}
close $file

# Crossings
# The worst path through every pin of every partition instance, for setup and hold at each
# corner. The time at the boundary is the arrival at the partition's port cell: its input pins on
# an input, its output pin on an output.
proc pin_arrival {pin corner side} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set times {}
    foreach {-> early late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
        lappend times [expr {$side eq "max" ? $late : $early}]
    }
    if {![llength $times]} { return "" }
    tcl::mathfunc::$side {*}$times
}

proc boundary_arrival {inst port direction corner side} {
    set times {}
    foreach pin [get_pins -of_objects [get_nets $inst/$port]] {
        if {![string match $inst/* [get_full_name $pin]] || [get_property $pin direction] ne $direction} continue
        set time [pin_arrival $pin $corner $side]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    tcl::mathfunc::$side {*}$times
}

proc register_of {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} { return $name }
    file dirname $name
}

set file [open $out/$mode.crossings.tsv w]
puts $file "corner\tinstance\tport\tdirection\tcheck\tslack_ns\tboundary_ns\tstart\tend"
foreach inst $partitions {
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        foreach corner $corners {
            foreach {check side} {setup max hold min} {
                set paths [find_timing_paths -through $pin -path_delay $side -corner $corner]
                if {![llength $paths]} {
                    puts $file "$corner\t$inst\t$port\t$direction\t$check\t-\t-\t-\t-"
                    continue
                }
                set path [lindex $paths 0]
                set boundary [boundary_arrival $inst $port $direction $corner $side]
                puts $file [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%s\t%s\t%s" $corner $inst $port $direction $check \
                    [get_property $path slack] $boundary \
                    [register_of [get_property $path startpoint]] [register_of [get_property $path endpoint]]]
            }
        }
    }
}
close $file

set file [open $out/$mode.clocks.tsv w]
puts $file "clock\tperiod_ns"
foreach clock [all_clocks] {
    puts $file [format "%s\t%s" [get_name $clock] [get_property $clock period]]
}
close $file
puts "flat: $mode timed at [join $corners { and }] on [file tail $::env(FLAT_SDC)], $unannotated drivers without parasitics, none with a load"
