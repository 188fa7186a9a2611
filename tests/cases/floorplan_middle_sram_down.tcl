# The derivative's middle coefficient SRAM turned with its pins down, away from the lanes it serves

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$core yCenter] && [$core yCenter] < [$box yMax]} {
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
