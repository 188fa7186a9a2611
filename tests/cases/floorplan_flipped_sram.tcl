# A north SRAM turned with its pins away from the lane band, and a port moved to the north edge

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    if {[[$inst getBBox] yMin] > [$core yCenter]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
place_pin -pin_name smp_valid -layer Metal2 -pin_size {0.2 0.5} -force_to_die_boundary \
    -location "[ord::dbu_to_microns [$die xCenter]] [ord::dbu_to_microns [$die yMax]]"
