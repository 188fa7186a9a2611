# Top metal-only change: connections edited on the routed top, then rerouted on the metal and via
# layers alone

source flow/teq_top/corners.tcl
set metal $build/metal
set start [expr {[info exists ::env(METAL_START)] ? $::env(METAL_START) : "$build/final.odb"}]
read_db $start
read_constraints
set_kit_rc
set block [ord::get_db_block]
write_def $metal/start.def

# Cells of the start
# Every cell keeps its master, place and orientation through the change, fill included.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    lsort -index 0 $places
}

proc check_cells {places when} {
    set before [dict create]
    foreach place $places { dict set before [lindex $place 0] [lrange $place 1 end] }
    set after [dict create]
    foreach place [cell_places] { dict set after [lindex $place 0] [lrange $place 1 end] }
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

set start_cells [cell_places]

# Edits
# One operation a line: disconnect INSTANCE PIN, or connect INSTANCE PIN NET, where a net that
# does not exist is made. A pin must be free before it is connected, so that a mistyped line can't
# move a pin unseen.
proc edit_pin {number name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal: line $number: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: line $number: $name has no pin $pin" }
    return $iterm
}

set changed [dict create]
set edits 0
set file [open $::env(METAL_EDIT)]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {![llength $words]} continue
    lassign $words operation name pin net_name
    if {$operation eq "disconnect" && [llength $words] == 3} {
        set iterm [edit_pin $number $name $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "metal: line $number: $name/$pin is not connected" }
        if {[$net isSpecial]} { error "metal: line $number: $name/$pin is on supply net [$net getName]" }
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
        }
        if {[$net isSpecial]} { error "metal: line $number: $net_name is a supply net" }
        $iterm connect $net
    } else {
        error "metal: line $number: not an edit: [string trim $line]"
    }
    dict set changed [$net getName] $net
    incr edits
}
close $file
if {!$edits} { error "metal: $::env(METAL_EDIT) holds no edit" }

# Each changed net must keep one driver, and a net with loads must have it
dict for {name net} $changed {
    set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers > 1} { error "metal: net $name has $drivers drivers" }
    if {$loads && !$drivers} { error "metal: net $name has loads ($loads) and no driver" }
    puts "metal: net $name: $drivers driver, $loads loads"
}
check_cells $start_cells "after the edits"

# Reroute
set_routing_layers -signal $signal_layers
global_route -start_incremental
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# The router may cure antennas only with metal, and the hook file says how, where the router takes
# such an option. A net that still needs a diode fails the edit.
array set router_options {metal_route {}}
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
detailed_route -output_drc $metal/route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1 \
    {*}$router_options(metal_route)
check_cells $start_cells "after routing"
set antennas [check_antennas -report_file $metal/final.antenna.rpt]
drt::check_drc -output_file $metal/final.drc.rpt
set file [open $metal/final.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$antennas} { error "metal: $antennas antenna violations, which only a diode would cure" }

set file [open $metal/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

# Final views, written before extraction as in the finish stage
write_db $metal/final.odb
write_def $metal/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $metal/final.v

# Extracted timing
set_kit_cut_resistance
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $metal/final.spef
read_spef $metal/final.spef

set figures [report_corners $metal/final]
lappend figures edits $edits nets_changed [dict size $changed] router_violations $violations antenna_violations $antennas
write_summary $metal/final.summary $figures
