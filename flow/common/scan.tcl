# Scan insertion on the database: flop swap after the floorplan, chains stitched by location after placement

# Plain flop and its scan twin; the data, clock and reset pins keep their names
array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Area in um2 that the swap will add, to size the outline before it is made
proc scan_swap_area {} {
    global scan_twin
    set db [ord::get_db]
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![info exists scan_twin([$master getName])]} continue
        set twin [$db findMaster $scan_twin([$master getName])]
        incr added [expr {[$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
    }
    expr {$added / pow([$db getDbuPerMicron], 2)}
}

# The new flop takes the old one's name and nets. Its scan data comes from its own output
# until the chains are stitched, so that no input floats and the function is unchanged.
proc swap_scan_flops {enable_port} {
    global scan_twin
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![info exists scan_twin([$master getName])]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $scan_twin([$master getName])] $name]
        foreach {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            [$flop findITerm Q] connect [odb::dbNet_create $block ${name}_scan_q]
        }
        [$flop findITerm SCD] connect [$output getNet]
        [$flop findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped"
    return $count
}

# The net behind a chain of buffers and inverters
proc through_buffers {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The clock port that reaches a flop, through buffers and clock gates
proc clock_root {flop} {
    set net [through_buffers [[$flop findITerm CLK] getNet]]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set gate [driver_of $net]
        if {$gate eq "" || [$gate findITerm GCLK] eq "NULL"} { return "" }
        set net [through_buffers [[$gate findITerm CLK] getNet]]
    }
    if {$net eq "NULL"} { return "" }
    [lindex [$net getBTerms] 0] getName
}

# The first stage of a synchronizer: a flop that loads a constant and is cleared from a port
# (a reset synchronizer), or one that loads a flop of another clock
proc first_sync_stage {flop} {
    set data [through_buffers [[$flop findITerm D] getNet]]
    if {$data eq "NULL"} { return 0 }
    set source [driver_of $data]
    if {$source eq ""} { return 0 }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        set clear [$flop findITerm RESET_B]
        return [expr {$clear ne "NULL" && [$clear getNet] ne "NULL" && [llength [[through_buffers [$clear getNet]] getBTerms]]}]
    }
    if {[$source findITerm CLK] ne "NULL" && [$source findITerm Q] ne "NULL"} {
        return [expr {[clock_root $source] ne [clock_root $flop]}]
    }
    return 0
}

# Either stage of a synchronizer: its first stage, or a flop that loads a first stage's output
proc sync_stage {flop} {
    if {[first_sync_stage $flop]} { return 1 }
    set data [through_buffers [[$flop findITerm D] getNet]]
    if {$data eq "NULL"} { return 0 }
    set source [driver_of $data]
    expr {$source ne "" && [$source findITerm CLK] ne "NULL" && [$source findITerm D] ne "NULL" && [first_sync_stage $source]}
}

# Flops of the chains clocked from the given port, with their places in um
proc scan_flops {clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [clock_root $inst] ne $clock} continue
        lassign [$inst getLocation] x y
        lappend found [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return $found
}

# Chains of one clock, numbered from first, from east to west and back. Flops are cut into
# chains by height, and each chain into an even number of lanes that it runs along in turn, so
# that both its ends lie at the east edge beside the scan ports. Both stages of every
# synchronizer are kept off the ends of a chain.
proc stitch_scan_chains {clock first chains lanes} {
    set block [ord::get_db_block]
    set flops [lsort -real -index 2 [scan_flops $clock]]
    set total [llength $flops]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$total * $chain / $chains}] [expr {$total * ($chain + 1) / $chains - 1}]]
        set count [llength $members]
        set path {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set part [lrange $members [expr {$count * $lane / $lanes}] [expr {$count * ($lane + 1) / $lanes - 1}]]
            set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
            foreach entry [lsort -real $direction -index 1 $part] { lappend path [lindex $entry 0] }
        }
        lappend order [keep_sync_inside $path]
    }

    set chain $first
    foreach path $order {
        set in [$block findBTerm "scan_in\[$chain\]"]
        if {[$in getNet] eq "NULL"} { $in connect [odb::dbNet_create $block "scan_in\[$chain\]"] }
        set data [$in getNet]
        foreach flop $path {
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $data
            set data [[$flop findITerm Q] getNet]
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set old [$out getNet]
        $out disconnect
        $out connect $data
        remove_dead_net $old
        puts "scan: chain $chain ($clock) has [llength $path] flops, from [[lindex $path 0] getName] to [[lindex $path end] getName]"
        incr chain
    }
}

proc keep_sync_inside {path} {
    set is_sync [lmap flop $path { sync_stage $flop }]
    set first [lsearch -exact $is_sync 0]
    set last [lsearch -exact -all $is_sync 0]
    if {$first < 0 || [llength $last] < 2} { error "scan: a chain of synchronizer flops alone" }
    set last [lindex $last end]
    set head [lindex $path $first]
    set tail [lindex $path $last]
    set inner [lreplace [lreplace $path $last $last] $first $first]
    concat [list $head] $inner [list $tail]
}

# A scan output's old driver, tied low in the RTL, goes with its net
proc remove_dead_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} return
    foreach inst $drivers {
        set others 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} { incr others }
        }
        if {!$others} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}
