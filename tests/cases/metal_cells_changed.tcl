# An edit that moves a tie cell by one site, sizes up a buffer and adds a filler

set block [ord::get_db_block]
set pin [[$block findInst u_score.u_memory.u_sram.u_macro] findITerm {A_BIST_BM[20]}]
set tie ""
foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
}
lassign [$tie getLocation] x y
$tie setLocation [expr {$x + 480}] $y

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
        break
    }
}

set filler [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_1] spoiled_filler]
$filler setLocation $x $y
$filler setPlacementStatus PLACED
