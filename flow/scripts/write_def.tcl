# =============================================================================
# write_def.tcl      Stage database to DEF, for the open tools
# =============================================================================

read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)
