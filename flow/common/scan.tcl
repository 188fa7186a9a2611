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

# Flops of the chains, with their places in um
proc scan_flops {} {
    global scan_twin
    set scan_masters [lmap {plain twin} [array get scan_twin] { set twin }]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        lassign [$inst getLocation] x y
        lappend found [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return $found
}

# Four chains from east to west and back. Flops are cut into chains by height, and each chain
# into an even number of lanes that it runs along in turn, so that both its ends lie at the
# east edge beside the scan ports. Synchronizer flops are kept off the ends of a chain.
proc stitch_scan_chains {chains lanes sync_pattern} {
    set block [ord::get_db_block]
    set flops [lsort -real -index 2 [scan_flops]]
    set total [llength $flops]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$total * $chain / $chains}]
        set last [expr {$total * ($chain + 1) / $chains - 1}]
        set members [lrange $flops $first $last]
        set count [llength $members]
        set path {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set part [lrange $members [expr {$count * $lane / $lanes}] [expr {$count * ($lane + 1) / $lanes - 1}]]
            set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
            foreach entry [lsort -real $direction -index 1 $part] { lappend path [lindex $entry 0] }
        }
        lappend order [keep_sync_inside $path $sync_pattern]
    }

    set chain 0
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
        puts "scan: chain $chain has [llength $path] flops, from [[lindex $path 0] getName] to [[lindex $path end] getName]"
        incr chain
    }
}

proc keep_sync_inside {path pattern} {
    set is_sync [lmap flop $path { string match $pattern [$flop getName] }]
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
