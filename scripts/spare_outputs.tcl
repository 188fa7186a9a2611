# Spare outputs of a routed level (SPARE_DEF) with another net's wire over them

source flow/common/spares.tcl
set level $::env(SPARE_LEVEL)
foreach lef $::env(SPARE_LEF) { read_lef $lef }
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layers [list [$tech findLayer Metal2] [$tech findLayer Metal3]]

proc fail {message} {
    puts "spare-outputs: FAIL $message"
    exit 1
}

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# Sites
# The flow keeps Metal2 and Metal3 clear for a stacked via 0.3 um square over each open spare
# output, at the site that the metal-only stage also takes, and the sites fall in 5 um bins. An
# output that a metal change put to use is connected already and only counted.
set bin [expr {5 * $dbu}]
set bins [dict create]
set sites {}
set in_use 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr in_use
            continue
        }
        lassign [output_site $iterm] x y
        set index [llength $sites]
        lappend sites [list [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}] \
            [expr {$x - 150}] [expr {$y - 150}] [expr {$x + 150}] [expr {$y + 150}]]
        for {set column [expr {($x - 150) / $bin}]} {$column <= ($x + 150) / $bin} {incr column} {
            for {set row [expr {($y - 150) / $bin}]} {$row <= ($y + 150) / $bin} {incr row} {
                dict lappend bins $column,$row $index
            }
        }
    }
}
if {![llength $sites]} { fail "$::env(SPARE_DEF) has no open spare output" }

# Sites under one rectangle of a net
proc cover {net layer x1 y1 x2 y2} {
    global bins bin sites layers over
    if {[lsearch -exact $layers $layer] < 0} return
    for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
        for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
            if {![dict exists $bins $column,$row]} continue
            foreach index [dict get $bins $column,$row] {
                lassign [lindex $sites $index] pin own sx1 sy1 sx2 sy2
                if {$net eq $own || $x2 <= $sx1 || $x1 >= $sx2 || $y2 <= $sy1 || $y1 >= $sy2} continue
                dict set over $index $net 1
            }
        }
    }
}

# Shapes of a via placed at x y
proc cover_via {net via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        cover $net $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Wires
# Signal and clock nets as routed, supply nets as special wiring
set over [dict create]
set clock_nets [dict create]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} { dict set clock_nets $name 1 }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                cover_via $name $via {*}[$shape getViaXY]
            } else {
                cover $name [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                cover_via $name $via {*}[$box getViaXY]
            } else {
                cover $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
if {!$routed} { fail "$::env(SPARE_DEF) has no routed net" }

# Report
set report [open $::env(SPARE_REPORT) w]
puts $report "pin\tnet\tx_um\ty_um\tnets_over"
set covered {}
set under_clock 0
set index 0
foreach site $sites {
    lassign $site pin own x1 y1 x2 y2
    set nets [expr {[dict exists $over $index] ? [lsort [dict keys [dict get $over $index]]] : {}}]
    puts $report [join [list $pin [expr {$own eq "" ? "-" : $own}] [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]] \
        [expr {[llength $nets] ? [join $nets ,] : "-"}]] \t]
    if {[llength $nets]} {
        lappend covered "$pin ([join $nets {, }])"
        foreach net $nets {
            if {[dict exists $clock_nets $net]} { incr under_clock; break }
        }
    }
    incr index
}
close $report

puts "spare-outputs: $level: [llength $sites] open spare output pins, [llength $covered] with a wire of another net over them\
    on Metal2 or Metal3, $under_clock of them under a clock net; $in_use in use"
if {[llength $covered]} {
    fail "[llength $covered] spare output pins under other nets' wires: [join [lrange $covered 0 9] {; }][expr {[llength $covered] > 10 ? "; ..." : ""}]"
}
