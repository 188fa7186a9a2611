# Report of flat timing: worst slack per mode and corner, and flat slack against budget at every crossing

lassign $argv folder grade budgets_file func_column report_path
set modes {func shift}
set corners {slow fast}
set instances {u_part0 u_part1 u_part2 u_part3}

# The setup uncertainty of every clock in both modes' constraints
set setup_uncertainty 0.26

proc read_table {path} {
    if {![file exists $path]} { error "missing $path" }
    set file [open $path]
    set lines [lmap line [split [read -nonewline $file] \n] { expr {[string match "#*" $line] ? [continue] : $line} }]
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

proc budget_of {port direction mode} {
    foreach row $::budgets {
        if {[string match [dict get $row pattern] $port] && [dict get $row direction] eq $direction} {
            return [dict get $row [dict get $::columns $mode]]
        }
    }
    error "no budget for $direction port $port"
}

proc core_period {mode} {
    foreach row [read_table $::folder/$mode.clocks.tsv] {
        if {[dict get $row clock] eq "clk"} { return [dict get $row period_ns] }
    }
    error "$mode: no core clock"
}

proc number {value} {
    if {![string is double -strict $value]} { error "not a number: $value" }
    return $value
}

set budgets [read_table $budgets_file]
set columns [dict create func $func_column shift shift_ns]
foreach column [dict values $columns] {
    if {![dict exists [lindex $budgets 0] $column]} { error "$budgets_file: no column $column" }
}

# The functional constraints must be the grade's, or its budgets would be held against another period
set func_period [core_period func]
if {abs(1000.0 / $func_period - $grade) > 0.5} { error "func clock period $func_period ns is not the $grade MHz grade" }

set report {}
set violations {}
proc line {text} { lappend ::report $text }
proc violation {text} { lappend ::violations $text }

line "Flat timing of teq_top with the partition netlist in u_part0 to u_part3"
line [format "Grade: %s MHz, core clock period %.3f ns in func and %.3f ns in shift, budgets %s and shift_ns" \
    $grade $func_period [core_period shift] $func_column]
line "Layouts: routed, with the finish stage's extraction (max RC at slow, min RC at fast) and propagated clocks"
line ""

# Worst slack
line [format "%-6s %-5s %9s %9s %16s %16s" mode corner setup_ns hold_ns setup_failing hold_failing]
foreach mode $modes {
    set worst {}
    foreach row [read_table $folder/$mode.worst.tsv] {
        dict set worst [dict get $row corner] [dict get $row check] [list [number [dict get $row slack_ns]] [dict get $row endpoints_failing]]
    }
    foreach corner $corners {
        if {![dict exists $worst $corner setup] || ![dict exists $worst $corner hold]} { error "$mode: no worst slack at $corner" }
        lassign [dict get $worst $corner setup] setup setup_failing
        lassign [dict get $worst $corner hold] hold hold_failing
        line [format "%-6s %-5s %+9.3f %+9.3f %16d %16d" $mode $corner $setup $hold $setup_failing $hold_failing]
        if {$setup < 0} { violation "$mode $corner: worst setup slack $setup ns, $setup_failing endpoints" }
        if {$hold < 0} { violation "$mode $corner: worst hold slack $hold ns, $hold_failing endpoints" }
    }
}
line ""

# Drivers without parasitics
# Each must drive no load, which the timing session has already required.
foreach mode $modes {
    set path $folder/$mode.unannotated.tsv
    if {![file exists $path]} { error "missing $path" }
    set file [open $path]
    set rows [lrange [split [read -nonewline $file] \n] 1 end]
    close $file
    line "Drivers without parasitics in $mode: [llength $rows], none with a load"
    foreach row $rows {
        lassign [split $row \t] driver net loads
        if {![string is integer -strict $loads]} { error "$path: unparsed line: $row" }
        if {$loads > 0} { violation "$mode: $driver drives $loads loads without parasitics" }
        line "  $driver"
    }
}
line ""

# Crossings
# The top's share at a port is counted from the mean clock arrival at the instance's registers,
# as the partition's constraints count their port delays. On an input it is the arrival at the
# boundary. On an output it is the time that the path needs after the boundary: the usable
# period less the required time at the boundary.
line "Crossings: the worst path through every partition port, with the top's share of the period against its budget"
line [format "%-6s %-5s %-8s %-18s %-6s %9s %9s %8s %8s  %s" mode corner instance port dir setup_ns hold_ns top_ns budget status]
set crossings 0
foreach mode $modes {
    set period [core_period $mode]
    set mean {}
    foreach row [read_table $folder/$mode.arrivals.tsv] {
        if {[dict get $row clock] ne "clk"} continue
        set key [list [dict get $row corner] [dict get $row instance]]
        dict lappend mean $key [expr {([number [dict get $row early_ns]] + [number [dict get $row late_ns]]) / 2.0}]
    }
    set paths {}
    foreach row [read_table $folder/$mode.crossings.tsv] {
        dict set paths [list [dict get $row corner] [dict get $row instance] [dict get $row port]] [dict get $row check] $row
    }
    dict for {key checks} $paths {
        lassign $key corner instance port
        if {![dict exists $checks setup] || ![dict exists $checks hold]} { error "$mode: $instance/$port lacks a check at $corner" }
        set setup [dict get $checks setup]
        set hold [dict get $checks hold]
        set direction [dict get $setup direction]
        set budget [budget_of $port $direction $mode]
        incr crossings
        if {$budget in {held clock}} {
            line [format "%-6s %-5s %-8s %-18s %-6s %9s %9s %8s %8s  %s" $mode $corner $instance $port $direction - - - $budget "not a data port"]
            continue
        }
        set status {}
        if {[dict get $setup slack_ns] eq "-" || [dict get $hold slack_ns] eq "-"} {
            set status "no timed path"
            line [format "%-6s %-5s %-8s %-18s %-6s %9s %9s %8s %8.3f  %s" $mode $corner $instance $port $direction - - - $budget $status]
            violation "$mode $corner $instance/$port: no timed path"
            continue
        }
        set setup_slack [number [dict get $setup slack_ns]]
        set hold_slack [number [dict get $hold slack_ns]]
        set boundary [number [dict get $setup boundary_ns]]
        if {![dict exists $mean [list $corner $instance]]} { error "$mode: no register arrivals of $instance at $corner" }
        set times [dict get $mean [list $corner $instance]]
        set instance_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$direction eq "input"} {
            set share [expr {$boundary - $instance_mean}]
        } else {
            set share [expr {$period + $instance_mean - $setup_uncertainty - $boundary - $setup_slack}]
        }
        if {$setup_slack < 0} { lappend status "setup" }
        if {$hold_slack < 0} { lappend status "hold" }
        if {$share > $budget} { lappend status "over budget" }
        set verdict [expr {[llength $status] ? "FAIL [join $status {, }]" : "ok"}]
        line [format "%-6s %-5s %-8s %-18s %-6s %+9.3f %+9.3f %8.3f %8.3f  %s" $mode $corner $instance $port $direction \
            $setup_slack $hold_slack $share $budget $verdict]
        if {[llength $status]} {
            violation [format "%s %s %s/%s: setup %+.3f ns, hold %+.3f ns, top share %.3f ns against %.3f ns" \
                $mode $corner $instance $port $setup_slack $hold_slack $share $budget]
        }
    }
}
set expected [expr {[llength $modes] * [llength $corners] * [llength $instances]}]
if {$crossings % $expected || !$crossings} { error "$crossings crossings, not a whole number of ports at each mode, corner and instance" }
line ""
line "[expr {$crossings / $expected}] partition ports, $crossings crossings over modes, corners and instances, [llength $violations] violations"
foreach text $violations { line "VIOLATION $text" }

set file [open $report_path w]
puts $file [join $report \n]
close $file

puts [join [lrange $report 0 12] \n]
foreach text [lrange $violations 0 19] { puts "VIOLATION $text" }
if {[llength $violations] > 20} { puts "... [expr {[llength $violations] - 20}] more in $report_path" }
if {[llength $violations]} {
    puts "flat timing: FAIL, [llength $violations] violations (report in $report_path)"
    exit 1
}
puts "flat timing: PASS (report in $report_path)"
