# Holds the top's layout (CHECK_DB, or CHECK_DEF with the views) to the floorplan targets that sign-off does not measure

set aspect_target 1.4
set aspect_tolerance 0.05
set fuse 400.0
set channel_limit 40.0
set top_signal_layer TopMetal1
set orientations {u_part0 R0 u_part1 MY u_part2 R0 u_part3 MY}
set sides {
    west {smp_*}
    east {fft_* prb*}
    north {apb_* scan_* clk rst_n}
}

if {[info exists ::env(CHECK_DEF)]} {
    source flow/common/kit.tcl
    read_kit_lef {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
    if {[info exists ::env(CHECK_PARTITION_LEF)]} {
        read_lef $::env(CHECK_PARTITION_LEF)
    } else {
        read_lef build/teq_partition/views/teq_partition.lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc result {name ok detail} {
    global failures
    puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr failures }
}

proc um {value} { format %.2f [ord::dbu_to_microns $value] }

# Routed shapes of a signal net: via flag, routing level and box
proc wire_shapes {wire} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set shapes {}
    while {[$iterator next $shape]} {
        set level [expr {[$shape isVia] ? 0 : [[$shape getTechLayer] getRoutingLevel]}]
        lappend shapes [list [$shape isVia] $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "%s x %s um, %.3f to 1 against %.1f +- %.2f" [um [$die dx]] [um [$die dy]] $aspect $aspect_target $aspect_tolerance]

# Partition orientations
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "teq_partition"} { dict set partitions [$inst getName] $inst }
}
result partitions [expr {[dict size $partitions] == [dict size $orientations]}] \
    "[dict size $partitions] instances of teq_partition, [dict size $orientations] expected"
dict for {name expected} $orientations {
    if {![dict exists $partitions $name]} { result orientation 0 "$name missing"; continue }
    set inst [dict get $partitions $name]
    lassign [$inst getLocation] x y
    result orientation [expr {[$inst getOrient] eq $expected}] \
        "$name [$inst getOrient] at ([um $x], [um $y]) um, $expected expected"
}

# Channels between the partitions of a column
# Two partitions form a column where their x spans overlap. The channel is the gap between them,
# and no instance may reach into it.
set names [lsort [dict keys $partitions]]
set columns 0
foreach lower $names {
    foreach upper $names {
        set a [[dict get $partitions $lower] getBBox]
        set b [[dict get $partitions $upper] getBBox]
        if {$lower eq $upper || [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$b yMin] < [$a yMax]} continue
        incr columns
        set x0 [expr {max([$a xMin], [$b xMin])}]
        set x1 [expr {min([$a xMax], [$b xMax])}]
        set gap [expr {[$b yMin] - [$a yMax]}]
        set inside {}
        foreach inst [$block getInsts] {
            if {[overlaps [$inst getBBox] $x0 [$a yMax] $x1 [$b yMin]]} { lappend inside [$inst getName] }
        }
        result channel [expr {$gap > 0 && $gap <= $channel_limit * $dbu && ![llength $inside]}] \
            "$lower to $upper: [um $gap] um against $channel_limit um, [llength $inside] cells inside [lrange $inside 0 2]"
    }
}
result columns [expr {$columns == 2}] "$columns columns of two partitions, 2 expected"

# Fuse square
# No cell, signal wire, pin or grid shape of the top may reach into the square at the southwest
# corner of the die.
set fx0 [$die xMin]
set fy0 [$die yMin]
set fx1 [expr {$fx0 + round($fuse * $dbu)}]
set fy1 [expr {$fy0 + round($fuse * $dbu)}]
set cells {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $fx0 $fy0 $fx1 $fy1]} { lappend cells [$inst getName] }
}
result fuse_cells [expr {![llength $cells]}] "[llength $cells] cells in the $fuse um square [lrange $cells 0 2]"

set wires {}
set grid {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[overlaps $shape $fx0 $fy0 $fx1 $fy1]} { lappend grid [$net getName]; break }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    if {![overlaps [$wire getBBox] $fx0 $fy0 $fx1 $fy1]} continue
    foreach shape [wire_shapes $wire] {
        lassign $shape via level x0 y0 x1 y1
        if {$x0 < $fx1 && $fx0 < $x1 && $y0 < $fy1 && $fy0 < $y1} { lappend wires [$net getName]; break }
    }
}
set grid [lsort -unique $grid]
result fuse_wires [expr {![llength $wires]}] \
    "[llength $wires] of $routed routed nets in the square [lrange $wires 0 2][expr {$routed ? "" : " (not routed yet)"}]"
result fuse_grid [expr {![llength $grid]}] "[llength $grid] supply nets in the square [lrange $grid 0 2]"

set pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box $fx0 $fy0 $fx1 $fy1]} { lappend pins [$bterm getName] }
        }
    }
}
set pins [lsort -unique $pins]
result fuse_pins [expr {![llength $pins]}] "[llength $pins] pins in the square [lrange $pins 0 2]"

# Pin sides
proc side_of {box die} {
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set found {}
    foreach pin [$bterm getBPins] { lappend found [side_of [$pin getBBox] $die] }
    dict set placed [$bterm getName] [lsort -unique $found]
}
set claimed {}
dict for {side patterns} $sides {
    set wrong {}
    set count 0
    dict for {name found} $placed {
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue
        incr count
        lappend claimed $name
        if {$found ne $side} { lappend wrong "$name ($found)" }
    }
    result pins_$side [expr {$count > 0 && ![llength $wrong]}] "$count ports of $patterns, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}
set unclaimed [lmap name [dict keys $placed] { expr {$name in $claimed ? [continue] : $name} }]
result pins_all [expr {![llength $unclaimed]}] "[llength $unclaimed] ports with no side given [lrange $unclaimed 0 2]"

# Routing layers
# Signals and their pins stay on TopMetal1 and below, and only the grid uses TopMetal2.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
set high_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 1] > $top_level} { lappend high_wires [$net getName]; break }
    }
}
# A DEF carries no layer setting, so there the wires and pins alone are judged.
set setting_ok [expr {$max_layer == $top_level || ([info exists ::env(CHECK_DEF)] && $max_layer <= 0)}]
result layers [expr {$setting_ok && ![llength $high_pins] && ![llength $high_wires]}] \
    "signals up to routing level $max_layer, $top_signal_layer is $top_level, [llength $high_pins] pins and [llength $high_wires] nets above it"

if {$failures} {
    puts "check_top_floorplan: $failures failed"
    exit 1
}
puts "check_top_floorplan: all passed"
