# =============================================================================
# tile_lef.tcl      Abstract LEF of the routed tile
# =============================================================================

read_db $::env(FLOW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW_LEF)
