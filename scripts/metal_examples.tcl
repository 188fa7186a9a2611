# Edit lines of the tests/metal examples, found on a routed top (METAL_START) by their pin connections

set start [expr {[info exists ::env(METAL_START)] ? $::env(METAL_START) : "build/teq_top/final.odb"}]
set out $::env(EXAMPLES_DIR)
file mkdir $out
read_db $start
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

proc write_edit {name lines} {
    global out
    set file [open $out/$name.edit w]
    puts $file [join $lines \n]
    close $file
    puts "metal_examples: $name.edit, [llength $lines] lines"
}

proc find_pin {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "metal_examples: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_examples: $inst_name has no pin $pin" }
    return $iterm
}

# Net of a pin held low by a tie cell of its own
proc own_tie_low {inst_name pin} {
    set iterm [find_pin $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "metal_examples: $inst_name/$pin is open" }
    set masters {}
    foreach other [$net getITerms] { lappend masters [[[$other getInst] getMaster] getName] }
    if {[lsort $masters] ne [lsort [list sg13g2_tielo [[[$iterm getInst] getMaster] getName]]]} {
        error "metal_examples: $inst_name/$pin is not alone on a tie-low net ([plain [$net getName]]: $masters)"
    }
    return [plain [$net getName]]
}

proc distance {first second} {
    lassign [$first getAvgXY] found x1 y1
    lassign [$second getAvgXY] found x2 y2
    format %.1f [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# BIST pins of the SRAMs, each moved to the tie-low net of another pin of its macro
foreach {name macro pin other} {
    bist_pin_to_neighbouring_tie u_score.u_memory.u_sram.u_macro A_BIST_BM[20] A_BIST_DIN[20]
    bist_pin_to_distant_tie u_score.u_accum.g_macro[1].u_sram.u_macro A_BIST_DIN[52] A_BIST_BM[22]
} {
    own_tie_low $macro $pin
    set net [own_tie_low $macro $other]
    puts "metal_examples: $macro $pin to the tie of $other, [distance [find_pin $macro $pin] [find_pin $macro $other]] um"
    write_edit $name [list "disconnect $macro $pin" "connect $macro $pin $net"]
}

# Layout revision bit 0, from its tie-low cell to its tie-high cell
set low [$block findNet {u_regs.u_revision.g_bit[0].low}]
set high [$block findNet {u_regs.u_revision.g_bit[0].high}]
if {$low eq "NULL" || $high eq "NULL"} { error "metal_examples: no revision nets of bit 0" }
set loads {}
foreach iterm [$low getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
if {[llength $loads] != 1 || [llength [$high getITerms]] != 1} {
    error "metal_examples: revision bit 0 does not read 0 through one gate ([llength $loads] loads on low, [llength [$high getITerms]] pins on high)"
}
set gate [plain [[[lindex $loads 0] getInst] getName]]
set pin [[[lindex $loads 0] getMTerm] getName]
puts "metal_examples: revision bit 0 read by $gate/$pin ([[[[lindex $loads 0] getInst] getMaster] getName])"
write_edit layout_revision_2_to_3 [list "disconnect $gate $pin" "connect $gate $pin [plain [$high getName]]"]

# Spare inverters driving spare NAND gates
# Two clusters whose inverter output lies under another net's Metal2 or Metal3, which the stage
# releases, and two whose output is clear. A clock net over either pin rules a cluster out, since
# the stage never releases one.
set tech [[ord::get_db] getTech]
set layers [list [$tech findLayer Metal2] [$tech findLayer Metal3]]
set sites {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_inv_0$} [$inst getName] -> cluster]} continue
    set nand [$block findInst spare_${cluster}_nand2_0]
    if {$nand eq "NULL"} continue
    set output [$inst findITerm Y]
    set input [$nand findITerm A]
    if {[$output getNet] ne "NULL" || ![string match spare_${cluster}_low_* [[$input getNet] getName]]} continue
    foreach {kind iterm} [list output $output input $input] {
        lassign [$iterm getAvgXY] found x y
        lappend sites [list $cluster $kind [expr {$x - 150}] [expr {$y - 150}] [expr {$x + 150}] [expr {$y + 150}]]
    }
}

set over [dict create]
set clocked {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]}]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [lsearch -exact $layers [$shape getTechLayer]] < 0} continue
        foreach site $sites {
            lassign $site cluster kind x1 y1 x2 y2
            if {[$shape xMax] <= $x1 || [$shape xMin] >= $x2 || [$shape yMax] <= $y1 || [$shape yMin] >= $y2} continue
            if {$clock} {
                lappend clocked $cluster
            } elseif {$kind eq "output" && ![string match spare_${cluster}_low_* [$net getName]]} {
                dict lappend over $cluster [plain [$net getName]]
            }
        }
    }
}

set buried {}
set clear {}
foreach cluster [lsort -integer -unique [lmap site $sites {lindex $site 0}]] {
    if {$cluster in $clocked} continue
    if {[dict exists $over $cluster]} { lappend buried $cluster } else { lappend clear $cluster }
}
if {[llength $buried] < 2 || [llength $clear] < 2} { error "metal_examples: too few spare clusters ([llength $buried] buried, [llength $clear] clear)" }
set lines {}
foreach cluster [lsort -integer [concat [lrange $buried 0 1] [lrange $clear 0 1]]] {
    if {[dict exists $over $cluster]} {
        puts "metal_examples: spare_${cluster}_inv_0/Y under [lsort -unique [dict get $over $cluster]]"
    }
    lappend lines "disconnect spare_${cluster}_nand2_0 A" "connect spare_${cluster}_nand2_0 A spare_${cluster}_test" \
        "connect spare_${cluster}_inv_0 Y spare_${cluster}_test"
}
write_edit spare_inverters_to_spare_nands $lines
