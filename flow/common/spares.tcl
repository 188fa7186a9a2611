# Spare cell clusters for metal-only changes, placed among the legal registers after global placement

# Cells of one cluster
# The flop is the scan flop with asynchronous clear that the design's registers become, so that
# a later change can also put it on a chain. Every input is tied low, which holds the flop in
# clear with its clock still.
set spare_mix {
    inv sg13g2_inv_2 2
    nand2 sg13g2_nand2_2 2
    nor2 sg13g2_nor2_2 2
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    buf sg13g2_buf_8 1
    flop sg13g2_sdfrbpq_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

proc register_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc nearest {point sites} {
    set best 0
    set best_distance Inf
    set index 0
    foreach site $sites {
        set d [distance $point $site]
        if {$d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    list $best $best_distance
}

# The register nearest the middle of a group, so that every site lies in a row among logic
proc middle_register {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set middle [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    lindex $points [lindex [nearest $middle $points] 0]
}

# Sites in database units: one for each square of the given pitch that holds registers, drawn to
# the registers it serves, then more at the farthest register until every register lies within
# the given reach
proc spare_sites {points pitch reach} {
    set groups [dict create]
    foreach point $points {
        dict lappend groups [list [expr {int([lindex $point 0] / $pitch)}] [expr {int([lindex $point 1] / $pitch)}]] $point
    }
    set sites {}
    dict for {square members} $groups { lappend sites [middle_register $members] }

    for {set round 0} {$round < 8} {incr round} {
        set served [dict create]
        foreach point $points { dict lappend served [lindex [nearest $point $sites] 0] $point }
        set sites [lmap index [lsort -integer [dict keys $served]] { middle_register [dict get $served $index] }]
    }

    while 1 {
        set farthest ""
        set largest 0
        foreach point $points {
            set d [lindex [nearest $point $sites] 1]
            if {$d > $largest} {
                set largest $d
                set farthest $point
            }
        }
        if {$largest <= $reach} break
        lappend sites $farthest
    }
    list $sites $largest
}

# Six cells to a row at a 6 um pitch, alternately in the row below and the row above the flop,
# whose middle is at x
proc place_beside_flop {inst x y slot} {
    set dbu [[ord::get_db] getDbuPerMicron]
    set ring [expr {$slot / 12 + 1}]
    set row [expr {$slot / 6 % 2 ? $ring : -$ring}]
    $inst setLocation [expr {$x + ($slot % 6 * 6 - 18) * $dbu}] [expr {$y + $row * [[$inst getMaster] getHeight]}]
    $inst setPlacementStatus PLACED
}

# Clusters named spare_N_*, every cell and net dont_touch. Returns the figures of the stage.
# The flop is by far the widest cell of a cluster. Placed in a slot among the others, it was once
# legalized two rows beyond the rest of its cluster, so each flop is now legalized alone at its
# site and locked first, and the other cells go in the rows above and below it.
proc insert_spare_clusters {pitch_um reach_um} {
    global spare_mix spare_tie spare_tie_fanout
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$db getDbuPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    lassign [spare_sites [register_points] [expr {$pitch_um * $dbu}] [expr {$reach_um * $dbu}]] sites largest

    # Flops
    set flops {}
    set cluster 0
    foreach site $sites {
        lassign $site x y
        foreach {kind master count} $spare_mix {
            if {$kind ne "flop"} continue
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$index]
                $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y + $index * $row_height}]
                $inst setPlacementStatus PLACED
                lappend flops $inst
            }
        }
        incr cluster
    }
    detailed_placement
    foreach flop $flops { $flop setPlacementStatus LOCKED }

    # Other cells
    set cells [llength $flops]
    set cluster 0
    foreach site $sites {
        set flop [$block findInst spare_${cluster}_flop_0]
        lassign [$flop getLocation] x y
        set x [expr {$x + [[$flop getMaster] getWidth] / 2}]
        set members [list $flop]
        set inputs {}
        set slot 0
        foreach {kind master count} $spare_mix {
            if {$kind eq "flop"} continue
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$index]
                place_beside_flop $inst $x $y $slot
                lappend members $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend inputs $iterm }
                }
                incr slot
                incr cells
            }
        }
        foreach iterm [$flop getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }

        set tie 0
        for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
            set inst [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie_$tie]
            place_beside_flop $inst $x $y $slot
            lappend members $inst
            set net [odb::dbNet_create $block spare_${cluster}_low_$tie]
            [$inst findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
            lappend members $net
            incr tie
            incr slot
            incr cells
        }
        foreach member $members { $member setDoNotTouch 1 }
        incr cluster
    }
    global_connect
    detailed_placement

    set placed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} { incr placed }
    }
    set reach [format %.1f [expr {$largest / double($dbu)}]]
    puts "spares: $cluster clusters, $cells cells ([format %.2f [expr {100.0 * $cells / $placed}]]% of $placed), every register within $reach um of a site"
    list spare_clusters $cluster spare_cells $cells spare_share_pct [format %.2f [expr {100.0 * $cells / $placed}]] spare_site_reach_um $reach
}

# The layout revision's tie cells and nets keep their places and wiring. The unused cell of each
# bit goes beside the used one, so that a metal-only revision rewires the bit over a few microns.
proc keep_revision_cells {} {
    set block [ord::get_db_block]
    set kept 0
    foreach used [$block getInsts] {
        if {![regexp {^(.*u_revision\.g_bit\\?\[\d+\\?\])\.u_(one|zero)$} [$used getName] -> bit side]} continue
        set output [lindex [lmap iterm [$used getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} continue
        set other [$block findInst $bit.u_[expr {$side eq "one" ? "zero" : "one"}]]
        if {$other eq "NULL"} { error "spares: $bit has no second tie cell" }
        lassign [$used getLocation] x y
        $other setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
        $other setPlacementStatus PLACED
        foreach inst [list $used $other] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { [$iterm getNet] setDoNotTouch 1 }
            }
            $inst setDoNotTouch 1
            incr kept
        }
    }
    if {$kept != 8} { error "spares: $kept revision cells found, 8 expected" }
    puts "spares: $kept revision cells kept, each unused one beside its bit's used one"
    return $kept
}

# Site of a via stack onto an output: the middle of the pin (the mean of its shapes' middles)
# where that lies on the pin and 0.5 um or more from the cell's other pins, else the point on the
# middle line of a shape that keeps farthest from them, and of those the nearest to the middle.
# In several gates (sg13g2_nand2_2, sg13g2_nor2_2) the middle of the output lies off the pin and
# over an input, whose Metal2 access a reservation there takes away. An input's site is its middle.
proc output_site {iterm} {
    lassign [$iterm getAvgXY] found middle_x middle_y
    if {!$found} { error "spares: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
    if {![$iterm isOutputSignal]} { return [list $middle_x $middle_y] }
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set own {}
    set others {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$pin getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                if {[$pin getMTerm] eq [$iterm getMTerm]} { lappend own $shape } else { lappend others $shape }
            }
        }
    }
    set candidates [list [list $middle_x $middle_y]]
    foreach shape $own {
        lassign $shape x1 y1 x2 y2
        if {$x2 - $x1 >= $y2 - $y1} {
            for {set x [expr {min($x1 + 100, ($x1 + $x2) / 2)}]} {$x <= max($x2 - 100, ($x1 + $x2) / 2)} {incr x 50} {
                lappend candidates [list $x [expr {($y1 + $y2) / 2}]]
            }
        } else {
            for {set y [expr {min($y1 + 100, ($y1 + $y2) / 2)}]} {$y <= max($y2 - 100, ($y1 + $y2) / 2)} {incr y 50} {
                lappend candidates [list [expr {($x1 + $x2) / 2}] $y]
            }
        }
    }

    set best {}
    foreach candidate $candidates {
        lassign $candidate x y
        set on 0
        foreach shape $own {
            lassign $shape x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set on 1 }
        }
        if {!$on} continue
        set clearance 500.0
        foreach shape $others {
            lassign $shape x1 y1 x2 y2
            set dx [expr {max(0, $x1 - ($x + 150), ($x - 150) - $x2)}]
            set dy [expr {max(0, $y1 - ($y + 150), ($y - 150) - $y2)}]
            set clearance [expr {min($clearance, hypot($dx, $dy))}]
        }
        set score [list $clearance [expr {-hypot($x - $middle_x, $y - $middle_y)}]]
        if {$best eq "" || [lindex $score 0] > [lindex $best 0] || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
            set best [list {*}$score $x $y]
        }
    }
    lrange $best 2 3
}

# Open outputs kept clear
# An open output is buried by the router under other nets' wires, and a metal-only change could
# then not reach it without moving them, or not at all where a clock wire lies over it. Metal2 and
# Metal3 stay clear for a stacked via (0.3 um square) over the site of each open output of the
# named cells, which are locked so that the reservations stay over their pins. A metal-only change
# removes the reservation of each pin that it connects.
proc reserve_open_outputs {pattern} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set layers [list [$tech findLayer Metal2] [$tech findLayer Metal3]]
    set pins 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
            lassign [output_site $iterm] x y
            foreach layer $layers {
                odb::dbObstruction_create $block $layer [expr {$x - 150}] [expr {$y - 150}] [expr {$x + 150}] [expr {$y + 150}]
            }
            incr pins
        }
    }
    return $pins
}

# The unused tie cell of each revision bit
proc reserve_revision_outputs {} {
    set pins [reserve_open_outputs *u_revision*]
    puts "spares: $pins open revision outputs kept clear on Metal2 and Metal3"
    return $pins
}

# Spare cells, whose outputs are all open but the tie cells'
proc reserve_spare_outputs {} {
    set pins [reserve_open_outputs spare_*]
    puts "spares: $pins open spare outputs kept clear on Metal2 and Metal3"
    return $pins
}

# Spare flops on the ungated clock
# Each spare flop becomes a sink of the tree, so that a metal-only change that uses it needs no
# new clock wire. Its clear stays tied low, so it holds 0 while clocked. The tree builder can't
# reconnect a pin of a dont_touch cell, so the flop is freed, and its tie net only while the
# clock pin is taken off it.
proc clock_spare_flops {clock_port} {
    set block [ord::get_db_block]
    set clock [[$block findBTerm $clock_port] getNet]
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop_* [$inst getName]]} continue
        set pin [$inst findITerm CLK]
        set tie [$pin getNet]
        $inst setDoNotTouch 0
        $tie setDoNotTouch 0
        $pin disconnect
        $tie setDoNotTouch 1
        $pin connect $clock
        incr flops
    }
    puts "spares: $flops spare flops clocked from $clock_port"
    return $flops
}
