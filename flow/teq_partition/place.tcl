# Partition placement: a first global placement, the scan chains stitched by location, then the
# timing-driven global placement that the later stages start from

source flow/teq_partition/setup.tcl
read_db $build/floorplan.odb
read_sdc $::func_sdc
set_kit_rc

set density 0.62
global_placement -density $density -skip_io

# SRAM read capture
place_sram_captures

# Chains
stitch_scan_chains clk 0 4 8

# Every switching port gets a buffer of its own, scan outputs included
buffer_ports -inputs -outputs

global_placement -incremental -timing_driven -density $density

estimate_parasitics -placement
write_summary $build/global.summary [report_timing_stage $build/global]
write_db $build/global.odb
write_def $build/global.def
write_verilog $build/global.v
