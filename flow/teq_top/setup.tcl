# Views and settings for every stage of the top

set build build/teq_top
set partition build/teq_partition/views
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# The layout is built for the 130 MHz grade, whose constraints are tighter than the 115 MHz
# grade's in every path, so one layout serves both (Specification, section Speed grade).
set func_sdc constraints/teq_top_130.func.sdc
set budgets scripts/port_budgets.tsv
set budget_column func_130_ns

# Outline height in um, and the pins
set outline_height 2100.0
set pins flow/teq_top/pins.tcl

# The ten-candidate derivative replaces these settings with its own
if {[info exists ::env(FLOW_PRODUCT)] && $::env(FLOW_PRODUCT) ne ""} {
    source flow/teq_top/$::env(FLOW_PRODUCT).tcl
}

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/capture.tcl
set_thread_count 4

set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
read_kit_liberty $corner $macros
read_liberty $partition/teq_partition_$corner.lib

# The top routes up to TopMetal1 and keeps TopMetal2 for the grid
set signal_layers Metal2-TopMetal1

# Port budgets as path delays
# The partition's views time its ports against its own registers, so they let the top take more of
# the period at a partition port than the Port budgets document gives it. Each port with a
# budget in functional mode therefore gets a path delay from or to its pin, clock latency left
# out, of the budget less a margin for the clock skew between the two levels' registers and for
# the difference between the flow's extraction and sign-off's. Repair then keeps the top's share
# within the budget, which the flat timing check judges.
proc apply_port_budgets {{margin 0.2}} {
    set file [open $::budgets]
    set rows {}
    set column -1
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "pattern"} {
            set column [lsearch -exact $fields $::budget_column]
            continue
        }
        if {$column < 0} { error "$::budgets has no column $::budget_column" }
        lappend rows [list [lindex $fields 0] [lindex $fields 1] [lindex $fields $column]]
    }
    close $file
    set count 0
    foreach inst [get_cells -filter "ref_name == teq_partition" *] {
        foreach pin [get_pins -of_objects $inst] {
            set name [get_property $pin lib_pin_name]
            set direction [get_property $pin direction]
            foreach row $rows {
                lassign $row pattern row_direction budget
                if {![string match $pattern $name] || $row_direction ne $direction} { continue }
                if {[string is double -strict $budget]} {
                    # A pin wired straight to a top port (scan data, the reset) keeps the top's own
                    # port delay, which counts from the clock's mean arrival, not from its root.
                    set ends [expr {$direction eq "input" ? [get_fanin -to $pin -startpoints_only -only_cells] \
                        : [get_fanout -from $pin -endpoints_only -only_cells]}]
                    if {"" in [lmap cell $ends { get_full_name $cell }]} { break }
                    set bound [expr {$budget - $margin}]
                    if {$direction eq "input"} {
                        set_max_delay -ignore_clock_latency $bound -to $pin
                    } else {
                        set_max_delay -ignore_clock_latency $bound -from $pin
                    }
                    incr count
                }
                break
            }
        }
    }
    puts "budgets: $count partition pins bounded by their budgets less $margin ns"
}

# Partition pins clear of the abstract's obstructions
# The partition's abstract writes the via that its own net drops on a pin as an obstruction inside
# the pin, and the top's router then left spacing violations at such pins that no round cured.
# Those shapes belong to the pin's net, so the top reads a copy of the abstract without any
# obstruction that lies wholly on a pin shape of the same layer. Sign-off's checks of the merged
# layout see the real metal. Returns the copy's path.
proc partition_lef {} {
    set file [open $::partition/teq_partition.lef]
    set lines [split [read $file] "\n"]
    close $file

    # pin shapes by layer
    set pins {}
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} { set section pin }
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
        if {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            lappend pins [list $layer $x1 $y1 $x2 $y2]
        }
    }

    # copy without the obstructions on pins
    set kept {}
    set removed 0
    set section ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} { set section pin }
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
        if {$section eq "obs" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            set inside 0
            foreach pin $pins {
                lassign $pin pin_layer px1 py1 px2 py2
                if {$pin_layer eq $layer && $x1 >= $px1 && $x2 <= $px2 && $y1 >= $py1 && $y2 <= $py2} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                incr removed
                continue
            }
        }
        lappend kept $line
    }
    set copy $::build/teq_partition.lef
    set file [open $copy w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    puts "partition: $removed obstructions on its pins left out of $copy"
    return $copy
}
