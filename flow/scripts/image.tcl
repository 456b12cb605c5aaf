# =============================================================================
# image.tcl      Layout picture of a stage DEF
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
save_image -width $::env(FLOW_PNG_WIDTH) $::env(FLOW_PNG)
