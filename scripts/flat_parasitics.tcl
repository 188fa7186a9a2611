# Nominal parasitics of one level's layout (FLAT_DB) for flat timing, written to FLAT_SPEF

source flow/common/kit.tcl
read_kit_liberty slow {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_db $::env(FLAT_DB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}

# Routed nets are extracted with the kit's rules. Before routing, wires are estimated from the
# placement, as the flow's own placement reports do.
if {$routed} {
    set_kit_cut_resistance
    extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
    puts "parasitics: extracted $routed routed nets of [[ord::get_db_block] getName]"
} else {
    set_kit_rc
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts "parasitics: estimated from the placement of [[ord::get_db_block] getName]"
}
