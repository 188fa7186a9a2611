# SRAM read capture: registers beside the data pins, and their clock latency against the macro's

# SRAM data pins and the register that each one drives alone
proc sram_captures {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set sinks [lmap sink [$net getITerms] { expr {$sink eq $iterm ? [continue] : $sink} }]
            if {[llength $sinks] != 1} continue
            set sink [lindex $sinks 0]
            if {![regexp {^sg13g2_s?df} [[[$sink getInst] getMaster] getName]]} continue
            lappend pairs $iterm [$sink getInst]
        }
    }
    return $pairs
}

# Each capture register goes to the row outside the macro's pin edge, below its pin, and is fixed
# there once legal, with its data wire kept free of buffers. A fixed register is never sized
# again, and its output runs to logic that the placer keeps near the rest of its inputs, so it
# gets the stronger drive of the two scan flops at once. The read access leaves under half a nanosecond at 130 MHz for the wire into
# the register, which a register left to the placer can use up with a detour and a buffer
# (Specification, section Speed grade).
proc place_sram_captures {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set placed {}
    set strong [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    foreach {pin register} [sram_captures] {
        set macro [[$pin getInst] getBBox]
        lassign [$pin getAvgXY] found x y
        if {!$found} { error "capture: [[$pin getInst] getName]/[[$pin getMTerm] getName] has no shape" }
        set middle [expr {([$macro yMin] + [$macro yMax]) / 2}]
        set width [[$register getMaster] getWidth]
        if {$y < $middle} {
            set target_y [expr {[$macro yMin] - 3 * $row_height}]
        } else {
            set target_y [expr {[$macro yMax] + 2 * $row_height}]
        }
        $register swapMaster $strong
        $register setLocation [expr {$x - $width / 2}] $target_y
        $register setPlacementStatus PLACED
        lappend placed $register
    }
    detailed_placement
    set farthest 0
    foreach {pin register} [sram_captures] {
        lassign [$pin getAvgXY] found x y
        lassign [[$register findITerm D] getAvgXY] found register_x register_y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {$distance > $farthest} { set farthest $distance }
        $register setPlacementStatus FIRM
        [$pin getNet] setDoNotTouch 1
    }
    set dbu [[ord::get_db] getDbuPerMicron]
    puts [format "capture: %d SRAM capture registers fixed beside their pins, farthest %.1f um" \
        [llength $placed] [expr {double($farthest) / $dbu}]]
    return [llength $placed]
}

# Late latency of each SRAM's clock pin against its capture registers, after the tree (the
# shared part of the two clock paths is credited back in timing). A capture
# register clocked before its SRAM loses the difference from the read, and one clocked later than
# the plan takes it from its own next path, so the stage stops on either, and on a count of
# capture registers other than the floorplan's.
proc check_sram_capture_latency {scene expected {late_bound 0.3} {early_bound 0.05}} {
    set captures [dict create]
    foreach {pin register} [sram_captures] {
        dict lappend captures [[$pin getInst] getName] [clock_arrival [get_pins [$register getName]/CLK] $scene]
    }
    set count 0
    set faults {}
    dict for {macro arrivals} $captures {
        set macro_latency [lindex [clock_arrival [get_pins $macro/A_CLK] $scene] 1]
        set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
        set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
        set name [string map {\\ {}} $macro]
        puts [format "capture: %s at %s, clock pin %.3f ns, %d capture registers %.3f to %.3f ns" \
            $name $scene $macro_latency [llength $arrivals] $earliest $latest]
        if {$earliest - $macro_latency < -$early_bound} {
            lappend faults [format "%s: capture register %.3f ns before its SRAM" $name [expr {$macro_latency - $earliest}]]
        }
        if {$latest - $macro_latency > $late_bound} {
            lappend faults [format "%s: capture register %.3f ns after its SRAM, more than %.2f ns" $name [expr {$latest - $macro_latency}] $late_bound]
        }
        incr count [llength $arrivals]
    }
    if {$count != $expected} { lappend faults "$count capture registers found, $expected expected" }
    if {[llength $faults]} { error "capture: [join $faults {; }]" }
}

# Clock of one SRAM's capture registers delayed by a buffer behind their gate, for useful skew
proc delay_capture_clock {gate buffer} {
    set inst [[ord::get_db_block] findInst $gate]
    if {$inst eq "NULL"} { error "capture: no gate $gate" }
    set net [[$inst findITerm GCLK] getNet]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -buffer_name capture_skew -net_name capture_skew
}

proc clock_arrival {pin scene} {
    with_output_to_variable report { report_arrival -scene $scene -digits 4 $pin }
    foreach line [split $report \n] {
        if {[regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string trim $line] -> early late]} { return [list $early $late] }
    }
    error "capture: no rising clock arrival at [get_full_name $pin]"
}
