# Views of the SG13G2 kit

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Corner names as the kit's Liberty files end; the SRAMs' fast view is at -55 C
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# A view as sign-off reads it: the flow platform's copy where it has one, else the kit's
proc kit_view {kind name library} {
    global kit_ref kit_platform
    if {[file exists $kit_platform/$kind/$name]} { return $kit_platform/$kind/$name }
    return $kit_ref/$library/$kind/$name
}

proc read_kit_lef {macros} {
    read_lef [kit_view lef sg13g2_tech.lef sg13g2_stdcell]
    read_lef [kit_view lef sg13g2_stdcell.lef sg13g2_stdcell]
    foreach macro $macros {
        read_lef [kit_view lef $macro.lef sg13g2_sram]
    }
}

proc read_kit_liberty {corner macros} {
    global sram_corner cell_corner
    read_liberty [kit_view lib sg13g2_stdcell_$cell_corner($corner).lib sg13g2_stdcell]
    foreach macro $macros {
        read_liberty [kit_view lib ${macro}_$sram_corner($corner).lib sg13g2_sram]
    }
}

# Tracks on the cells' grid: 0.48 um across the vertical layers, 0.42 um across the horizontal ones
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_kit_rc {} {
    global kit_platform
    source $kit_platform/setRC.tcl
}

# The wire estimates above leave a tenth of each via's resistance in the database, which
# extraction then reads. Each cut layer gets the technology LEF's resistance back before it.
proc set_kit_cut_resistance {} {
    set lef [open [kit_view lef sg13g2_tech.lef sg13g2_stdcell]]
    set layer ""
    set cut 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name; set cut 0 }
        if {[regexp {^\s+TYPE\s+CUT} $line]} { set cut 1 }
        if {$cut && [regexp {^\s+RESISTANCE ([0-9.]+)} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            set cut 0
        }
    }
    close $lef
}

# Instances of a library cell or macro, sorted by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
