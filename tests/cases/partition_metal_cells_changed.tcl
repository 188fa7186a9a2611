# An edit of the partition that moves the spare inverter of cluster 0 by one site, sizes up a
# buffer and adds a filler

set block [ord::get_db_block]
set inverter [$block findInst spare_0_inv_0]
lassign [$inverter getLocation] x y
$inverter setLocation [expr {$x + 480}] $y

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
        break
    }
}

set filler [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_1] spoiled_filler]
$filler setLocation $x $y
$filler setPlacementStatus PLACED
