# Hand-off SDC of one level (HANDOFF_LEVEL), mode (HANDOFF_MODE, named by grade) and corner
# (FLOW_CORNER) from the constraints in HANDOFF_CONSTRAINTS, the routed design with its tree and the
# corner's parasitics (HANDOFF_SPEF), written to HANDOFF_SDC. HANDOFF_REFERENCE names the folder of
# sign-off's timing of the same mode (timing/<mode> of its slack group on the same layout).

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_CONSTRAINTS)
set parasitics $::env(HANDOFF_SPEF)
set output $::env(HANDOFF_SDC)
set reference_folder $::env(HANDOFF_REFERENCE)

source flow/$level/setup.tcl
set layout [expr {[info exists ::env(FLOW_LAYOUT)] ? $::env(FLOW_LAYOUT) : $build}]
read_db $layout/final.odb
read_spef $parasitics

# Port delays as numbers
# The constraints count each port delay from the clock arrival at one register (-reference_pin),
# found by a helper that integration does not have. Here that arrival is folded into the number,
# added to an input's delay and taken off an output's. Sign-off's timer reads a reference pin on
# the side of the check, the late arrival for -max and the early one for -min, with no
# reconvergence credit, so every port takes that arrival here. The router's timer takes an
# output's reference pin as a capture clock instead (early for -max, late for -min), which at the
# slow corner tightens every output of the partition by 0.117 ns.
# Arrivals differ by corner, so each corner gets an SDC of its own.
#
# The register that a clock's port delays count from is the one that sign-off's timer chose in its
# own run of this mode and corner, read from the effective SDC that it wrote. The constraints ask
# for the register nearest the clock's mean arrival, and the router's timer, whose arrivals differ
# from sign-off's by picoseconds, can pick a neighbour a few picoseconds from sign-off's, which
# would move every port delay of that clock by as much.
proc signoff_reference_pins {folder corner} {
    set found [glob -nocomplain -directory $folder ${corner}_*/effective.sdc]
    if {[llength $found] != 1} { error "no single effective SDC of corner $corner in $folder: $found" }
    set path [lindex $found 0]
    set file [open $path]
    set text [read $file]
    close $file
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} continue
        if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock]} { error "a reference pin without a clock in $path: $line" }
        if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
            error "two reference pins of clock $clock in $path: [dict get $pins $clock] and $pin"
        }
        dict set pins $clock $pin
    }
    if {![dict size $pins]} { error "no reference pin in $path" }
    puts "handoff: reference pins of sign-off's $corner run: $pins"
    return $pins
}
set signoff_pins [signoff_reference_pins $reference_folder $corner]

proc clock_arrival {clock pin edge} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    return [set $edge]
}

proc port_delay_in_numbers {command direction words} {
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { return [$command {*}$words] }
    set pin [lindex $words $at+1]
    set words [lreplace $words $at $at+1]
    if {"-clock_fall" in $words} { error "a falling reference edge is not resolved: $words" }

    set clock ""
    set delay_at -1
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-clock"} {
            incr index
            set clock [get_name [get_clocks [lindex $words $index]]]
        } elseif {[string is double -strict $word] && $delay_at < 0} {
            set delay_at $index
        }
    }
    if {$clock eq "" || $delay_at < 0} { error "port delay without a clock or a value: $words" }
    if {![dict exists $::signoff_pins $clock]} { error "sign-off's run has no reference pin of clock $clock" }
    set name [dict get $::signoff_pins $clock]
    set pin [get_pins $name]
    if {[llength $pin] != 1 || [get_full_name $pin] ne $name} { error "sign-off's reference pin $name is not one pin here: $pin" }

    set sides {}
    foreach side {max min} {
        if {"-$side" in $words} { lappend sides $side }
    }
    if {![llength $sides]} { set sides {max min} }
    foreach side $sides {
        set arrival [clock_arrival $clock $pin [expr {$side eq "max" ? "late" : "early"}]]
        if {$direction eq "output"} { set arrival [expr {-$arrival}] }
        set delay [expr {[lindex $words $delay_at] + $arrival}]
        set resolved [lreplace $words $delay_at $delay_at [format %.4f $delay]]
        if {"-$side" ni $resolved} { lappend resolved -$side }
        $command {*}$resolved
    }
}

foreach direction {input output} {
    rename set_${direction}_delay set_${direction}_delay_of_sdc
    proc set_${direction}_delay {args} "port_delay_in_numbers set_${direction}_delay_of_sdc $direction \$args"
}
set ::clock_tree_built 1
read_sdc $constraints
foreach direction {input output} {
    rename set_${direction}_delay {}
    rename set_${direction}_delay_of_sdc set_${direction}_delay
}
set_propagated_clock [all_clocks]

# SDC of the mode and corner
# Our own first line stands in for the writer's stamp. The writer names the library of each
# driving cell, which a session of another corner lacks, so the name is dropped and the cell is
# found by its own.
set scratch $output.written
write_sdc -digits 4 $scratch
set file [open $scratch]
set text [read $file]
close $file
file delete $scratch

set file [open $output w]
puts $file "# $level from $constraints, $corner corner: port delays include the clock tree's arrival at this corner"
foreach line [split [string trimright $text \n] \n] {
    if {[string match "# generated-by:*" $line]} { continue }
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $file $line
}
close $file

read_spef $parasitics
puts "handoff: $level $mode $corner, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
