# Clock insertion and skew over the registers of both levels, and between the registers at each crossing

lassign $argv folder grade allowance
set corners {slow fast}
set levels {top u_part0 u_part1 u_part2 u_part3}

proc read_table {path} {
    if {![file exists $path]} { error "missing $path" }
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    set header [split [lindex $lines 0] \t]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { error "$path: unparsed line: $line" }
        set row {}
        foreach key $header value $fields { dict set row $key $value }
        lappend rows $row
    }
    if {![llength $rows]} { error "$path: no rows" }
    return $rows
}

proc figures {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list [llength $times] $low $high $mean [expr {$high - $low}]
}

set report {}
proc line {text} { lappend ::report $text }
set faults {}

# Insertion at every register
# A register's insertion is the middle of its early and late arrival. A register that no clock
# reaches is a fault, since its skew can't be judged, but for a spare flop, whose clock is tied low
# until a metal change puts it to use.
set insertion {}
set spares 0
foreach row [read_table $folder/func.arrivals.tsv] {
    set corner [dict get $row corner]
    set register [dict get $row register]
    if {[dict get $row clock] eq "-" && [regexp {(^|/)spare_\d+_flop_\d+$} $register]} { incr spares; continue }
    if {[dict get $row clock] eq "-"} { lappend faults "$corner: no clock reaches $register"; continue }
    foreach key {early_ns late_ns} {
        if {![string is double -strict [dict get $row $key]]} { error "unparsed arrival of $register: [dict get $row $key]" }
    }
    set time [expr {([dict get $row early_ns] + [dict get $row late_ns]) / 2.0}]
    dict set insertion $corner $register $time
    dict lappend groups [list $corner [dict get $row clock] all] $time
    dict lappend groups [list $corner [dict get $row clock] [dict get $row instance]] $time
}

set period [lindex [lmap row [read_table $folder/func.clocks.tsv] {
    expr {[dict get $row clock] eq "clk" ? [dict get $row period_ns] : [continue]}
}] 0]
if {$period eq "" || abs(1000.0 / $period - $grade) > 0.5} { error "func clock period '$period' is not the $grade MHz grade" }

line "Clock insertion and skew across both levels in functional mode (routed, clock trees on both levels)"
line [format "Grade: %s MHz, core clock period %.3f ns" $grade $period]
line "Spare flops with their clocks tied low, left out: [expr {$spares / [llength $corners]}] at each corner"
line ""
line [format "%-5s %-8s %-8s %9s %9s %9s %9s %9s" corner clock level registers min_ns max_ns mean_ns skew_ns]
foreach key [lsort [dict keys $groups]] {
    lassign $key corner clock level
    lassign [figures [dict get $groups $key]] count low high mean skew
    line [format "%-5s %-8s %-8s %9d %9.3f %9.3f %9.3f %9.3f" $corner $clock $level $count $low $high $mean $skew]
}
foreach corner $corners {
    foreach level $levels {
        if {![dict exists $groups [list $corner clk $level]]} { lappend faults "$corner: no clk register in $level" }
    }
}
line ""

# Skew at the crossings
# Launch less capture insertion, on the worst setup path through each partition port: positive
# where the launching register is clocked later. Each path has one register on either level.
line "Skew between the registers at each end of the worst setup path through every partition port"
line [format "%-5s %-8s %-6s %7s %9s %9s %9s" corner instance dir paths min_ns max_ns worst_ns]
set crossing {}
foreach row [read_table $folder/func.crossings.tsv] {
    if {[dict get $row check] ne "setup" || [dict get $row slack_ns] eq "-"} continue
    set corner [dict get $row corner]
    set ends {}
    foreach end {start end} {
        set name [dict get $row $end]
        if {[dict exists $insertion $corner $name]} { lappend ends [dict get $insertion $corner $name] }
    }
    if {[llength $ends] != 2} continue
    dict lappend crossing [list $corner [dict get $row instance] [dict get $row direction]] [expr {[lindex $ends 0] - [lindex $ends 1]}]
}
if {![dict size $crossing]} { error "no crossing path has a register at both ends" }
set worst 0.0
foreach key [lsort [dict keys $crossing]] {
    lassign $key corner instance direction
    set skews [dict get $crossing $key]
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    set largest [expr {max(abs($low), abs($high))}]
    set worst [expr {max($worst, $largest)}]
    line [format "%-5s %-8s %-6s %7d %+9.3f %+9.3f %9.3f" $corner $instance $direction [llength $skews] $low $high $largest]
}
line ""

# The budgets set aside a margin for the clock trees, which a crossing's skew must stay within
set verdict [format "largest crossing skew %.3f ns against the budgets' %.3f ns" $worst $allowance]
if {$worst > $allowance} { lappend faults $verdict }
line $verdict
foreach text $faults { line "FAULT $text" }

set file [open $folder/report.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
if {[llength $faults]} {
    puts "clock skew: FAIL, [llength $faults] faults (report in $folder/report.txt)"
    exit 1
}
puts "clock skew: PASS (report in $folder/report.txt)"
