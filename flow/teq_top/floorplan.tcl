# Top floorplan: outline, fuse corner, partitions, the score unit's SRAM strip, pins and the grid

source flow/teq_top/setup.tcl
read_kit_lef $macros
read_lef [partition_lef]
read_verilog $build/synth.v
link_design teq_top
read_sdc $::func_sdc
set_kit_rc

# Outline
# Two partition columns either side of a 300 um spine, above a 440 um strip, about 1.4 times as
# wide as tall. The width follows the partition's, and the rails stop short of the east and west
# edges as in the partition.
proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }
set partitions [instances_of teq_partition]
set partition_width [width_of [lindex $partitions 0]]
set partition_height [height_of [lindex $partitions 0]]
set margin 2.88
set strip 440.0
set spine 300.0
set channel 40.0
set fuse 400.0
set width [expr {2 * $partition_width + $spine + 2 * $margin}]
set height $::outline_height
initialize_floorplan -die_area "0 0 $width $height" \
    -core_area "$margin 0 [expr {$width - $margin}] $height" -site CoreSite
make_kit_tracks

# Partitions
# Partitions 0 and 2 form the west column in R0 and partitions 1 and 3 the east column mirrored
# (MY), so that every port edge faces the spine. Partition 0 is farthest from the score unit.
set west_column $margin
set east_column [expr {$margin + $partition_width + $spine}]
set north_row [expr {$strip + $partition_height + $channel}]
foreach inst $partitions place [list "$west_column $north_row R0" "$east_column $north_row MY" "$west_column $strip R0" "$east_column $strip MY"] {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation
}
puts [format "floorplan: partitions %.2f x %.2f um at x %.2f and %.2f, y %.2f and %.2f" \
    $partition_width $partition_height $west_column $east_column $strip $north_row]

# Score unit SRAMs
# Along the south edge east of the fuse square, mirrored so that their pins face up into the strip.
set sram_gap 20.0
set x [expr {$fuse + 60.0}]
foreach inst [concat [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]] {
    place_macro -macro_name [$inst getName] -location "$x 0" -orientation MX
    set x [expr {$x + [width_of $inst] + $sram_gap}]
}

# Keep-outs
# The fuse square holds no cells and no wires of the top, grid included. The channels between
# the partitions of a column hold no cells either.
set halo 10.0
create_blockage -region "0 0 $fuse $fuse"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    create_obstruction -region "0 0 $fuse $fuse" -layer $layer
}
set channel_bottom [expr {$strip + $partition_height}]
create_blockage -region "$west_column $channel_bottom [expr {$west_column + $partition_width}] $north_row"
create_blockage -region "$east_column $channel_bottom [expr {$east_column + $partition_width}] $north_row"
cut_rows -halo_width_x $halo -halo_width_y [expr {$halo / 2}]

# Pins
# Samples enter on the west edge just above the fuse square, FFT bins and probes leave on the east
# edge beside the score unit, and APB, scan, clock and reset sit on the north edge over the spine.
# Each pin keeps the place it had in release 1.0, which the chip is wired to, whatever the netlist
# does to the placer's choice.
source $::pins
set_routing_layers -signal $signal_layers

# Scan flops before the grid
swap_scan_flops scan_en

source flow/teq_top/pdn.tcl

report_floorplan $build/floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
