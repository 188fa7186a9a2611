# Flow rules that a placed level must keep before it goes further

# Every macro placed and fixed inside the core, on the manufacturing grid, in one of the given
# orientations, and clear of the others
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: macro $name is [$inst getPlacementStatus], not fixed"; incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: macro $name leaves the core"; incr faults
        }
        if {$x % $grid || $y % $grid} {
            puts "check: macro $name is off the manufacturing grid"; incr faults
        }
        if {[$inst getOrient] ni $orientations} {
            puts "check: macro $name is in [$inst getOrient]"; incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "check: macros $name and $other overlap"; incr faults
            }
        }
        lappend boxes $name $box
    }
    if {$faults} { error "check: $faults macro faults" }
    puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance on a supply net, and each supply net a connected grid. Before
# detailed placement cells are off their rows, so the grid is checked as at the floorplan.
proc check_supplies {nets} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"; incr faults
            }
        }
    }
    if {$faults} { error "check: $faults supply pins unconnected" }
    foreach net $nets {
        check_power_grid -net $net -floorplanning
    }
    puts "check: supplies connected"
}

# No endpoint without a constraint, and no gap that check_setup finds
proc check_constraints {} {
    with_output_to_variable gaps { check_setup -verbose }
    if {[string trim $gaps] ne ""} {
        puts $gaps
        error "check: constraints leave gaps"
    }
    puts "check: constraints complete"
}
