# Holds the placed partition (CHECK_DB) to its floorplan and scan targets

set utilization_target 54.0
set utilization_tolerance 2.0
set top_signal_layer Metal5
set halo_x 10.0
set halo_y 5.0
set chains 4

source flow/common/scan.tcl
read_db $::env(CHECK_DB)

# A test case may spoil the database first, to show that the check fails
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
    global failures
    puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr failures }
}

proc um {value} { ord::dbu_to_microns $value }

# Starting utilization
# Cells that layout added carry the source type TIMING; the rest is the scan netlist as it
# entered placement.
set area 0.0
foreach inst [$block getInsts] {
    if {[$inst getSourceType] eq "TIMING"} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% against %.0f +- %.0f" $utilization $utilization_target $utilization_tolerance]

# SRAM orientation and pin side
# Every SRAM's signal pins must face the lane band, which runs through the middle of the core. An
# SRAM across the middle (the derivative's third coefficient memory) splits the band and faces up
# into its north half.
set band [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pins_y [[$iterm getBBox] yMin]
    }
    set pin_y [expr {[tcl::mathop::+ {*}$pins_y] / double([llength $pins_y])}]
    if {[$box yMin] < $band && $band < [$box yMax]} {
        set facing [expr {abs($pin_y - [$box yMax]) < 1.0 * $dbu}]
    } else {
        set facing [expr {abs($pin_y - $band) < abs(([$box yMin] + [$box yMax]) / 2.0 - $band)}]
    }
    set edge [expr {min(abs($pin_y - [$box yMin]), abs($pin_y - [$box yMax])) < 1.0 * $dbu}]
    result orientation [expr {$facing && $edge}] \
        "[$inst getName] [$inst getOrient], pins at y [format %.1f [um [expr {round($pin_y)}]]] um"
}

# Ports on the east edge
set off_edge {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        if {[[$pin getBBox] xMax] != [$die xMax]} { lappend off_edge [$bterm getName] }
    }
}
result ports [expr {![llength $off_edge]}] \
    "[llength [$block getBTerms]] ports, [llength $off_edge] off the east edge [lrange $off_edge 0 4]"

# Routing layers
# Signals stay on Metal5 and below, and the supply pins lie on TopMetal1 for the top to join.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ni $supply_layers} { lappend supply_layers [$layer getName] }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set high_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high_wires [$net getName]; break }
    }
}
set max_layer [$block getMaxRoutingLayer]
result layers [expr {$max_layer > 0 && $max_layer <= $top_level && ![llength $high_pins] && ![llength $high_wires]}] \
    "signals up to routing level $max_layer, $top_signal_layer is $top_level; [llength $high_pins] pins and [llength $high_wires] nets above it"
result supply [expr {$supply_layers eq "TopMetal1"}] "supply pins on [join $supply_layers {, }]"

# Keep-outs
# No row may reach into the halo round an SRAM.
set intrusions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
            lappend intrusions "[$row getName] by [$inst getName]"
        }
    }
}
result keepouts [expr {![llength $intrusions]}] \
    "[llength $intrusions] rows inside the halos ($halo_x um, $halo_y um) [lrange $intrusions 0 2]"

# Scan chains
# Each chain runs from scan_in[i] to scan_out[i] through scan data pins, and neither end may be
# the first stage of a synchronizer (as the flow's scan script finds them) or a flop of a
# synchronizer module. Repair may put buffers
# and inverters on the way, which are passed through.
proc sinks_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set out [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
            if {[$out getNet] ne "NULL"} { lappend found {*}[sinks_through_buffers [$out getNet]] }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} { result chain$chain 0 "no scan_in\[$chain\]"; continue }
    set net [$in getNet]
    set path {}
    set end ""
    while {[llength $path] <= $scan_flops} {
        set next ""
        foreach sink [sinks_through_buffers $net] {
            if {[string match *BTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$chain\]"} { set end [$sink getName] }
            } elseif {[[$sink getMTerm] getName] eq "SCD"} {
                set next [$sink getInst]
            }
        }
        if {$next eq "" || $end ne ""} break
        lappend path $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    set sync_end 0
    foreach flop [lsort -unique [list [lindex $path 0] [lindex $path end]]] {
        if {$flop ne "" && ([first_sync_stage $flop] || [string match *sync* [$flop getName]])} { set sync_end 1 }
    }
    result chain$chain [expr {$end ne "" && [llength $path] > 0 && !$sync_end}] \
        "[llength $path] flops from scan_in\[$chain\] to [expr {$end eq "" ? "no scan output" : $end}][expr {$sync_end ? ", ends on a synchronizer" : ""}]"
    incr chained [llength $path]
}
result chains [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on $chains chains"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
