# Synthesis of one level at the slow corner.
# Words: top NAME files LIST.f sdc FILE out DIR libs {CELLS MACROS..} lef TECH [includes {DIR..}]
# [parameters {NAME=VALUE..}] [blackboxes {MODULE..}] [threads N]

array set arg {includes {} parameters {} blackboxes {} threads 8}
array set arg $argv

set_thread_count $arg(threads)

# Libraries, cells first since they set the units
foreach lib $arg(libs) {
    read_liberty $lib
}
read_lef -tech $arg(lef)

# Plain flops only: the layout swaps them for scan flops after the floorplan.
# dfrbp_2 is barred as in the kit's own flow, and clock gates are never inferred.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# Registers as written, so that equivalence and the scan chains see the RTL's registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set files {}
set list [open $arg(files)]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set options [list -top $arg(top)]
foreach dir $arg(includes) { lappend options -include $dir }
foreach parameter $arg(parameters) { lappend options -parameter $parameter }

# Hardened blocks stay instances, timed by their abstract's Liberty
foreach module $arg(blackboxes) { lappend options -blackbox $module }
read_rtl {*}$options {*}$files
link_design

# Instantiated clock gates stay, also where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -stages $arg(out)/stages
report_results
report_cell_usage > $arg(out)/synth.cells.rpt
report_design_area > $arg(out)/synth.area.rpt
report_checks -path_count 20 > $arg(out)/synth.timing.rpt
write_netlist $arg(out)/synth.v
