# =============================================================================
# tile_spef.tcl      Extracted parasitics of the routed tile
# =============================================================================

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_ODB)

# ASAP7 has one set of extraction rules, so every corner gets the same
# values under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX)
foreach corner $::env(FLOW_CORNERS) {
    write_spef $::env(FLOW_SPEF_STEM)_$corner.spef
}
