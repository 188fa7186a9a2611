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
