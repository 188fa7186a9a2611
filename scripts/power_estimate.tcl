# Power of a layout at the typical corner, from the activity of the workload run on its netlist

source flow/$::env(POWER_LEVEL)/setup.tcl
if {$::corner ne "typ"} {
    puts "Error: the estimate is made at the typical corner, not $::corner"
    exit 1
}

# The layout as DEF, which both the router and OpenROAD read
read_kit_lef $macros
if {[info exists partition]} { read_lef $partition/teq_partition.lef }
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Before the tree the clock stays ideal, since a propagated clock would see the slew of one net
# that drives every register
if {$::env(POWER_CLOCKS) eq "propagated"} { set_propagated_clock [all_clocks] }

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set wires spef
} else {
    set_kit_rc
    estimate_parasitics -placement
    set wires placement
}

# Activity
# The simulator's SAIF holds nets, not cell pins, and read_saif matches only pins of the scope's
# instance, which for a flat netlist are its ports. Each net of the scopes is read here, its
# toggles and time at 1 summed over the scopes (the four partitions, for the partition), and
# every pin on the net gets that density and duty.
set saif [open $::env(POWER_ACTIVITY)]
set scopes $::env(POWER_SCOPES)
set path {}
set in_net 0
set duration ""
array set toggles {}
array set high {}
array set known {}
while {[gets $saif line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE 1 ps\)} $line]} { set timescale ps; continue }
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
        lappend path [string map {\\ {}} $name]
        continue
    }
    if {$line eq "(NET"} { set in_net 1; continue }
    if {$line eq ")"} {
        if {$in_net} { set in_net 0 } else { set path [lrange $path 0 end-1] }
        continue
    }
    if {!$in_net || [join $path /] ni $scopes} continue
    if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)} $line -> net t0 t1 tx tc]} {
        puts "Error: unread line in $::env(POWER_ACTIVITY): $line"
        exit 1
    }
    set net [string map {\\ {}} $net]
    set toggles($net) [expr {[info exists toggles($net)] ? $toggles($net) + $tc : $tc}]
    set high($net) [expr {[info exists high($net)] ? $high($net) + $t1 : $t1}]
    set known($net) [expr {[info exists known($net)] ? $known($net) + $t0 + $t1 : $t0 + $t1}]
}
close $saif
if {$duration eq "" || ![info exists timescale]} {
    puts "Error: $::env(POWER_ACTIVITY) gives no duration in ps"
    exit 1
}

# Densities in transitions per ns, the time unit of the libraries
set span_ns [expr {[llength $scopes] * $duration / 1000.0}]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set nets 0
set annotated 0
set missing {}
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} continue
    set name [get_full_name $net]
    incr nets
    if {![info exists toggles($name)]} {
        lappend missing $name
        continue
    }
    set duty($name) [expr {$known($name) > 0 ? double($high($name)) / $known($name) : 0.0}]
    set density($name) [expr {$toggles($name) / $span_ns}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density($name) -duty $duty($name)
    }
    set ports [get_ports -quiet $name]
    if {[llength $ports] && [get_property $ports direction] eq "input" && $name ni $clock_ports} {
        set_power_activity -input_ports $ports -density $density($name) -duty $duty($name)
    }
    incr annotated
}
puts "activity: $annotated of $nets nets from [llength $scopes] scopes over [format %.3f [expr {$duration / 1000.0}]] ns"
foreach name [lrange $missing 0 19] { puts "activity: no activity for net $name" }
report_activity_annotation

# Sign-off's power check asks the same share of the pins
if {$annotated < 0.95 * $nets} {
    puts "Error: the activity covers $annotated of $nets signal nets, less than 95%"
    exit 1
}

# Power by instance and by kind
# The clock kind is every cell that drives a clock net (buffers and gates), as the power report
# groups it; leakage is also given on its own.
set report [open $::env(POWER_REPORT)/instances.tsv w]
puts $report "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $report "$name\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $report

# Activity at the macros' input pins, for their accesses
set report [open $::env(POWER_REPORT)/macros.tsv w]
puts $report "instance\tcell\tpin\ttransitions_per_ns\tduty"
foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ![info exists duty([get_full_name $net])]} continue
        set name [get_full_name $net]
        puts $report "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t[get_property $pin lib_pin_name]\t$density($name)\t$duty($name)"
    }
}
close $report

report_power
report_power -digits 6 -format json > $::env(POWER_REPORT)/groups.json

set summary [open $::env(POWER_REPORT)/summary w]
puts $summary "level $::env(POWER_LEVEL)"
puts $summary "layout $::env(POWER_DEF)"
puts $summary "wires $wires"
puts $summary "clocks $::env(POWER_CLOCKS)"
puts $summary "corner $::corner"
puts $summary "nets $nets"
puts $summary "nets_annotated $annotated"
puts $summary "workload_ns [format %.3f [expr {$duration / 1000.0}]]"
close $summary
puts "power: [file normalize $::env(POWER_REPORT)]"
