# Top placement: a first global placement, the top's own scan chains stitched by location, then
# the timing-driven global placement that the later stages start from

source flow/teq_top/setup.tcl
read_db $build/floorplan.odb
read_sdc $::func_sdc
set_kit_rc

set density 0.55
global_placement -density $density -skip_io

# SRAM read capture
place_sram_captures

# Chains
# Chains 0 to 15 are the partitions' own. The top's core registers take chains 16 to 18, and its
# APB registers chain 19, so that no chain mixes clocks.
stitch_scan_chains clk 16 3 8
stitch_scan_chains apb_clk 19 1 8

# Every switching port gets a buffer of its own, scan outputs included
buffer_ports -inputs -outputs

global_placement -incremental -timing_driven -density $density

estimate_parasitics -placement
write_summary $build/global.summary [report_timing_stage $build/global]
write_db $build/global.odb
write_def $build/global.def
write_verilog $build/global.v
