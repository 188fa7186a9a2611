# Parasitics of a routed DEF, in OpenROAD: EXTRACT_MACROS, EXTRACT_LEF (further LEFs),
# EXTRACT_DEF, EXTRACT_SPEF and FLOW_EXTRACTION_RULES

source flow/common/kit.tcl

read_kit_lef $::env(EXTRACT_MACROS)
foreach lef $::env(EXTRACT_LEF) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Model 0 of the rules is the nominal one
set_kit_cut_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_EXTRACTION_RULES)
write_spef $::env(EXTRACT_SPEF)
