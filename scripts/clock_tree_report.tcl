# Clock trees of a layout: cells, clock gates and the registers behind them, insertion delay

source flow/$::env(CLOCK_LEVEL)/setup.tcl
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Wires from the SPEF once routed, else from the placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set wires spef
} else {
    set_kit_rc
    estimate_parasitics -placement
    set wires placement
}

proc sink_kind {master} {
    set name [$master getName]
    if {[string match sg13g2_*lgcp* $name]} { return gate }
    if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} { return buffer }
    if {[$master isBlock]} { return macro }
    return register
}

proc driven_nets {inst} {
    set nets {}
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
    return $nets
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "layout $::env(CLOCK_DB) wires $wires corner $::corner"
set block [ord::get_db_block]

# Walk from each clock port through buffers, inverters and clock gates. Each queue entry is a
# net, its depth in cells and the nearest clock gate above it.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![llength [get_property $clock sources]]} continue
    set port [get_name [lindex [get_property $clock sources] 0]]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "Error: clock $clock_name has no port $port in the layout"
        exit 1
    }
    array unset buffers
    array unset leaf
    set buffer_cells {}
    array unset gate_registers
    array unset gate_parent
    set registers {}
    set macros {}
    set depth_max 0
    set queue [list [list [$bterm getNet] 0 -]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth gate
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            switch [sink_kind $master] {
                buffer {
                    incr buffers([$master getName])
                    lappend buffer_cells [list [$inst getName] [$master getName]]
                    foreach out [driven_nets $inst] { lappend queue [list $out [expr {$depth + 1}] $gate] }
                }
                gate {
                    if {[[$iterm getMTerm] getName] ne "CLK"} continue
                    set gate_registers([$inst getName]) 0
                    set gate_parent([$inst getName]) $gate
                    foreach out [driven_nets $inst] { lappend queue [list $out [expr {$depth + 1}] [$inst getName]] }
                }
                macro {
                    lappend macros [list [$inst getName] $gate]
                    incr sinks
                }
                register {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK GATE_N}} continue
                    lappend registers [list [$inst getName] $gate]
                    if {$gate ne "-"} { incr gate_registers($gate) }
                    incr sinks
                }
            }
        }
        if {$sinks} { incr leaf($sinks) }
        if {$depth > $depth_max} { set depth_max $depth }
    }

    set total 0
    foreach master [array names buffers] { incr total $buffers($master) }
    set gated 0
    foreach entry $registers { if {[lindex $entry 1] ne "-"} { incr gated } }
    set nets 0
    set driven 0
    set widest 0
    foreach count [array names leaf] {
        incr nets $leaf($count)
        incr driven [expr {$count * $leaf($count)}]
        set widest [expr {max($widest, $count)}]
    }

    puts $report "clock $clock_name"
    puts $report "  port $port"
    puts $report "  buffers $total"
    foreach master [lsort -dictionary [array names buffers]] { puts $report "    $master $buffers($master)" }
    puts $report "  clock_gates [array size gate_registers]"
    puts $report "  registers [llength $registers]"
    puts $report "  registers_gated $gated"
    puts $report "  registers_free [expr {[llength $registers] - $gated}]"
    puts $report "  macros [llength $macros]"
    puts $report "  levels $depth_max"
    puts $report "  leaf_nets $nets"
    if {$nets} {
        puts $report [format "  sinks_per_leaf_net %.2f" [expr {double($driven) / $nets}]]
        puts $report "  most_sinks_on_a_leaf_net $widest"
    }
    if {$total} { puts $report [format "  registers_per_buffer %.2f" [expr {double([llength $registers]) / $total}]] }

    foreach name [lsort -dictionary [array names gate_registers]] {
        puts $report "gate $clock_name $name registers $gate_registers($name) above $gate_parent($name)"
    }
    foreach entry [lsort -dictionary -index 0 $buffer_cells] {
        puts $report "buffer $clock_name [lindex $entry 0] [lindex $entry 1]"
    }
    foreach entry [lsort -dictionary -index 0 $macros] {
        puts $report "macro $clock_name [lindex $entry 0] gate [lindex $entry 1]"
    }
    foreach entry [lsort -dictionary -index 0 $registers] {
        puts $report "register $clock_name [lindex $entry 0] gate [lindex $entry 1]"
    }
}

# Insertion delay
# The earliest early and the latest late arrival of the rising edge, derates included, over the
# registers alone and over every clock pin that the timer takes as a register's, macros too. The
# second must equal what report_clock_latency prints, which is read back and compared. The
# nominal pass repeats both without the derates, which leaves the tree's own spread.
proc latency_line {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> low high]} {
        puts "Error: no rise latency line in $path"
        exit 1
    }
    list $low $high
}

proc arrival_spread {pins} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
    }
    if {$high < $low} { return {} }
    list $low $high
}

foreach pass {derated nominal} {
    if {$pass eq "nominal"} { unset_timing_derate }
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set own {}
        set every {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend every $pin
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![[$inst getMaster] isBlock]} { lappend own $pin }
        }
        foreach {set pins} [list registers $own sinks $every] {
            set spread [arrival_spread $pins]
            if {$spread eq ""} continue
            lassign $spread low high
            puts $report [format "insertion %s %s %s %s min %.3f max %.3f skew %.3f" \
                $clock_name $::corner $pass $set $low $high [expr {$high - $low}]]
        }

        if {$pass eq "derated"} {
            set listing [file rootname $::env(CLOCK_REPORT)].$clock_name.latency.rpt
            report_clock_latency -clock $clock -digits 3 > $listing
            lassign [latency_line $listing] low high
            set spread [arrival_spread $every]
            if {$spread eq ""} {
                puts "Error: clock $clock_name reaches no register"
                exit 1
            }
            lassign $spread own_low own_high
            if {abs($low - $own_low) > 0.0015 || abs($high - $own_high) > 0.0015} {
                puts "Error: clock $clock_name: report_clock_latency gives $low to $high ns, the pins' arrivals $own_low to $own_high ns"
                exit 1
            }
            puts $report [format "latency %s %s report_clock_latency min %.3f max %.3f skew %.3f" \
                $clock_name $::corner $low $high [expr {$high - $low}]]
            report_clock_latency -clock $clock -digits 3 -include_internal_latency > $listing
            lassign [latency_line $listing] low high
            puts $report [format "latency %s %s with_macro_trees min %.3f max %.3f skew %.3f" \
                $clock_name $::corner $low $high [expr {$high - $low}]]
            file delete $listing
        }
    }
}
close $report
puts "clock tree: [file normalize $::env(CLOCK_REPORT)]"
