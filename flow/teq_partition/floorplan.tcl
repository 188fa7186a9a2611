# Partition floorplan: outline, SRAM strips, east-edge pins, scan flops and the grid

source flow/teq_partition/setup.tcl
read_kit_lef $macros
read_verilog $build/synth.v
link_design teq_partition
read_sdc $::func_sdc
set_kit_rc

# Outline
# The width holds one SRAM strip and the control column east of it, and the four instances tile
# the top. The height was derived at RTL freeze from the scan netlist's area at 54% utilization
# (778.68 um at seven candidates) and is frozen since, so that the top keeps its floorplan.
# Release 2.0's tap registers start it at 54.7%. The derivative sets its own (setup).
lassign $::outline outline_width outline_height
set margin 2.88
set halo 10.0
set row 3.78
set coefficient [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set history [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist]
set target [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist]

set dbu [[ord::get_db] getDbuPerMicron]
set cell_area [scan_swap_area]
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }
set width [expr {$outline_width - 2 * $margin}]
set height $outline_height
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# The rails stop short of the east and west edges, so that no supply pin forms there.
set die_width [expr {$width + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $height" -core_area "$margin 0 [expr {$width + $margin}] $height" -site CoreSite
make_kit_tracks

# SRAM strips
# Pins lie on the lower edge in R0. The north strip keeps R0 and the south strip is mirrored (MX),
# so that all pins face the lane band between them. A third coefficient SRAM, from nine candidates
# on, crosses the middle of the band with its pins up.
set west $margin
set east_of_coefficient [expr {$west + [width_of [lindex $coefficient 0]] + $halo}]
set north_coefficient [expr {$height - [height_of [lindex $coefficient 0]]}]
set north_target [expr {$height - [height_of [lindex $target 0]]}]
place_macro -macro_name [[lindex $coefficient 0] getName] -location "$west $north_coefficient" -orientation R0
place_macro -macro_name [[lindex $target 0] getName] -location "$east_of_coefficient $north_target" -orientation R0
place_macro -macro_name [[lindex $coefficient 1] getName] -location "$west 0" -orientation MX
place_macro -macro_name [[lindex $history 0] getName] -location "$east_of_coefficient 0" -orientation MX
if {[llength $coefficient] > 2} {
    set middle [expr {round(($height - [height_of [lindex $coefficient 2]]) / 2 / $row) * $row}]
    place_macro -macro_name [[lindex $coefficient 2] getName] -location "$west $middle" -orientation MX
}

# Keep-outs
# Rows are cut round each SRAM with a halo, which also clears the gap between the two in a strip.
cut_rows -halo_width_x $halo -halo_width_y [expr {$halo / 2}]

# Pins
# All ports face the spine on the east edge, grouped by interface from south to north in the
# order that the links leave the spine: samples, selection, probes, clock and reset, scan and
# configuration. Each pin keeps the place it had in release 1.2, whose order is release 1.0's,
# since the top and the chip are wired to it, whatever the netlist does to the placer's choice.
source $::pins
set_routing_layers -signal $signal_layers

# Scan flops before the grid
swap_scan_flops scan_en

source flow/teq_partition/pdn.tcl

report_floorplan $build/floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
