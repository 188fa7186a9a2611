# Partition detailed placement: design repair, legal rows and the placement timing report

source flow/teq_partition/setup.tcl
read_db $build/spares.odb
read_sdc $::func_sdc
set_kit_rc

# Repair
# scan_en is held by case analysis in this mode, so it gets its buffer tree only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
detailed_placement
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set figures [report_timing_stage $build/place]
lappend figures routable [check_routability -report_file $build/place.congestion.rpt]
write_summary $build/place.summary $figures
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
