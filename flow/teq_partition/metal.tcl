# Partition metal-only change: connections edited on the routed partition, then rerouted on Metal1
# to Metal5 and their vias alone around every other wire, held as it was

source flow/teq_partition/setup.tcl
source flow/teq_partition/corners.tcl
source flow/common/spares.tcl
set metal [expr {[info exists ::env(METAL_DIR)] ? $::env(METAL_DIR) : "$build/metal"}]
file mkdir $metal
set step $::env(METAL_STEP)

# Every cell keeps its master, place and orientation through the change, fill included
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend places [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
    }
    lsort $places
}

proc check_cells {when} {
    global metal
    set file [open $metal/cells.start]
    set before [dict create]
    foreach line [split [string trim [read $file]] \n] {
        set fields [split $line \t]
        dict set before [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
    set after [dict create]
    foreach line [cell_places] {
        set fields [split $line \t]
        dict set after [lindex $fields 0] [lrange $fields 1 end]
    }
    set faults {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend faults "removed $name"
        } elseif {[dict get $after $name] ne $place} {
            lappend faults "changed $name: $place -> [dict get $after $name]"
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} { lappend faults "added $name: $place" }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] { puts "metal: $fault" }
        error "metal: [llength $faults] cells added, removed, moved or remastered $when"
    }
    puts "metal: cells $when: [dict size $after], every master, place and orientation as in the start"
}

# Spare cells and their nets are dont_touch, which odb enforces on every connection.
# An edit lifts the mark on what it touches, and the write session sets every mark of the start
# database again.
proc lift_dont_touch {args} {
    foreach object $args {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            puts "metal: dont_touch lifted on [$object getName] for the edit"
        }
    }
}

# The layout keeps Metal2 and Metal3 clear over the via site of every open output of a spare or
# revision cell. The reservation centred on the site of each pin of a changed net goes, and the
# log names the pin.
proc release_reservations {names} {
    set block [ord::get_db_block]
    set reserved [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] $obstruction
    }
    set released 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "metal: changed net $name not found" }
        foreach iterm [$net getITerms] {
            lassign [output_site $iterm] x y
            if {![dict exists $reserved $x,$y]} continue
            foreach obstruction [dict get $reserved $x,$y] { odb::dbObstruction_destroy $obstruction }
            dict unset reserved $x,$y
            puts "metal: reservation over [[$iterm getInst] getName]/[[$iterm getMTerm] getName] released"
            incr released
        }
    }
    puts "metal: $released reservations over the changed nets' pins released"
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}

proc edit_pin {number name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal: line $number: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: line $number: $name has no pin $pin" }
    return $iterm
}

proc read_views {def} {
    global macros
    read_kit_lef $macros
    read_def $def
}

# Edit session, on the start database
if {$step eq "edit"} {
    set start [expr {[info exists ::env(METAL_START)] ? $::env(METAL_START) : "$build/final.odb"}]
    read_db $start
    set block [ord::get_db_block]
    write_def $metal/start.def
    write_lines $metal/cells.start [cell_places]

    # What the DEF leaves out of the database
    # The write session reads the DEF, so it gets back the marks and rules that only the start
    # database holds.
    set keep {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { lappend keep [join [list dont_touch_cell [$inst getName]] \t] }
        if {[$inst getPlacementStatus] ne "PLACED"} {
            lappend keep [join [list status [$inst getName] [$inst getPlacementStatus]] \t]
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { lappend keep [join [list dont_touch_net [$net getName]] \t] }
    }
    foreach rule [$block getGlobalConnects] {
        if {[$rule getRegion] ne "NULL"} { error "metal: a global connection in a region can't be carried over" }
        lappend keep [join [list global_connect [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]] \t]
    }
    write_lines $metal/keep.tsv $keep

    # Edits
    # One operation a line: disconnect INSTANCE PIN, or connect INSTANCE PIN NET, where a net that
    # does not exist is made. A pin must be free before it is connected, so that a mistyped line
    # can't move a pin unseen.
    set changed [dict create]
    set connected {}
    set edits 0
    set made 0
    set number 0
    foreach line [read_lines $::env(METAL_EDIT)] {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
        if {![llength $words]} continue
        lassign $words operation name pin net_name
        if {$operation eq "disconnect" && [llength $words] == 3} {
            set iterm [edit_pin $number $name $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "metal: line $number: $name/$pin is not connected" }
            if {[$net isSpecial]} { error "metal: line $number: $name/$pin is a supply pin" }
            lift_dont_touch [$iterm getInst] $net
            $iterm disconnect
        } elseif {$operation eq "connect" && [llength $words] == 4} {
            set iterm [edit_pin $number $name $pin]
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isSpecial]} { error "metal: line $number: $name/$pin is a supply pin" }
            if {$net ne "NULL"} { error "metal: line $number: $name/$pin is on net [$net getName]; disconnect it first" }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                puts "metal: net $net_name made"
                incr made
            }
            if {[$net isSpecial]} { error "metal: line $number: $net_name is a supply net" }
            lift_dont_touch [$iterm getInst] $net
            $iterm connect $net
            lappend connected $iterm
        } else {
            error "metal: line $number: not an edit: [string trim $line]"
        }
        dict set changed [$net getName] $net
        incr edits
    }
    if {!$edits} { error "metal: $::env(METAL_EDIT) holds no edit" }
    if {[info exists ::env(METAL_CASE)]} { source $::env(METAL_CASE) }

    # Each changed net keeps one driver, and a net with loads must have it
    dict for {name net} $changed {
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
        }
        if {$drivers > 1} { error "metal: net $name has $drivers drivers" }
        if {$loads && !$drivers} { error "metal: net $name has loads ($loads) and no driver" }
        puts "metal: net $name: $drivers driver, $loads loads"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    check_cells "after the edits"
    set edited [dict size $changed]

    # Buried pins
    # A pin that was open when the layout was routed may lie under another net's Metal2 or Metal3,
    # where no via can reach it. A net over the via site of a newly connected pin is released and
    # routed again with the changed ones, and the summary counts it. A clock net is never released.
    set tech [[ord::get_db] getTech]
    set layers [list [$tech findLayer Metal2] [$tech findLayer Metal3]]
    set sites {}
    foreach iterm $connected {
        lassign [output_site $iterm] x y
        lappend sites [list [expr {$x - 150}] [expr {$y - 150}] [expr {$x + 150}] [expr {$y + 150}] [[$iterm getInst] getName]]
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set released {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
        set over ""
        $shapes begin [$net getWire]
        while {$over eq "" && [$shapes next $shape]} {
            if {[$shape isVia] || [lsearch -exact $layers [$shape getTechLayer]] < 0} continue
            foreach site $sites {
                lassign $site x1 y1 x2 y2 inst
                if {[$shape xMax] <= $x1 || [$shape xMin] >= $x2 || [$shape yMax] <= $y1 || [$shape yMin] >= $y2} continue
                set over $inst
                break
            }
        }
        if {$over eq ""} continue
        if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} { error "metal: clock net [$net getName] lies over a pin of $over" }
        puts "metal: net [$net getName] released, since it lies over a pin of $over"
        odb::dbWire_destroy [$net getWire]
        dict set changed [$net getName] $net
        lappend released [$net getName]
    }
    write_lines $metal/released_nets.txt $released

    write_lines $metal/changed_nets.txt [lsort [dict keys $changed]]
    write_summary $metal/edit.summary [list edits $edits nets_changed $edited nets_released [llength $released] nets_made $made]
    write_def $metal/edited.def

# Scratch session from the edited DEF, in which only the changed nets are routed
} elseif {$step eq "route"} {
    read_views $metal/edited.def
    set block [ord::get_db_block]
    set changed [read_lines $metal/changed_nets.txt]
    release_reservations $changed

    # Held wiring
    # The router moves sound wires of other nets to make way for new ones, as the top's stage saw,
    # so every net outside the edit becomes special here, its wire copied shape by shape into
    # special wiring, which the router leaves alone. Only the changed nets are then routed.
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held {}
    set boxes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $changed || [$net getWire] eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy [$net getWire]
        $net setSpecial
        lappend held $net
    }
    puts "metal: [llength $held] nets held as special wiring of $boxes shapes"

    # Route of the changed nets
    # The router may cure antennas only with metal, and the hook file says how, where the router
    # takes such an option. A net that still needs a diode fails the edit. The layers are those
    # of the partition's own route, Metal1 for pin access included, and TopMetal1 belongs to the
    # top, which routes over the partition there.
    set_routing_layers -signal $signal_layers
    global_route
    array set router_options {metal_route {}}
    if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
    detailed_route -output_drc $metal/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
        {*}$router_options(metal_route)
    check_cells "after routing"

    # Antennas of the changed nets
    # The held nets keep the routed layout's wires, but as special wiring they lose their ports'
    # connection and some of them read as antennas here, so only the changed nets are judged. The
    # write step checks every net of the patched layout.
    set antennas 0
    foreach name $changed {
        incr antennas [check_antennas -net $name]
    }
    if {$antennas} { error "metal: $antennas antenna violations, which only a diode would cure" }

    # Only the changed nets are taken from this DEF. The held nets leave it without wires, since
    # special wiring can't carry some of their patches (odd-sized rectangles).
    foreach net $held {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
    }
    write_def $metal/route.def

# Write session, on the start DEF with the changed nets' new entries spliced in
} elseif {$step eq "write"} {
    read_views $metal/patched.def
    set block [ord::get_db_block]
    release_reservations [read_lines $metal/changed_nets.txt]
    foreach line [read_lines $metal/keep.tsv] {
        lassign [split $line \t] kind name value extra
        switch $kind {
            dont_touch_cell { [$block findInst $name] setDoNotTouch 1 }
            status { [$block findInst $name] setPlacementStatus $value }
            dont_touch_net { [$block findNet $name] setDoNotTouch 1 }
            global_connect {
                set type [expr {[[$block findNet $name] getSigType] eq "GROUND" ? "-ground" : "-power"}]
                add_global_connection -net $name -inst_pattern $value -pin_pattern $extra $type
            }
        }
    }
    set_routing_layers -signal $signal_layers
    check_cells "in the patched layout"
    read_constraints
    set_kit_rc

    # Final views, written before extraction as in the finish stage
    write_db $metal/final.odb
    write_def $metal/final.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $metal/final.v

    # Rules and antennas over the whole patched layout
    drt::check_drc -output_file $metal/final.drc.rpt
    set file [open $metal/final.drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    set antennas [check_antennas -report_file $metal/final.antenna.rpt]

    # Extraction and timing as in the finish stage
    set ::env(EXTRACT_MACROS) $macros
    set ::env(EXTRACT_LEF) {}
    set ::env(EXTRACT_DEF) $metal/final.def
    set ::env(EXTRACT_SPEF) $metal/final.spef
    exec openroad -no_splash -exit flow/common/extract.tcl >& $metal/final.extract.log
    set spread $::env(FLOW_RC_SPREAD)
    exec python3 scripts/scale_spef.py $metal/final.spef $metal/final.max.spef [expr {1 + $spread}]
    exec python3 scripts/scale_spef.py $metal/final.spef $metal/final.min.spef [expr {1 - $spread}]
    read_spef -corner slow $metal/final.max.spef
    read_spef -corner fast $metal/final.min.spef
    read_spef -corner shift_fast $metal/final.min.spef

    set figures [report_corners $metal/final]
    foreach line [read_lines $metal/edit.summary] { lappend figures {*}$line }
    lappend figures router_violations $violations antenna_violations $antennas
    write_summary $metal/final.summary $figures
    if {$violations || $antennas} { error "metal: $violations router violations and $antennas antenna violations left" }

} else {
    error "metal: METAL_STEP is edit, route or write, not $step"
}
