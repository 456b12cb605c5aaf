# =============================================================================
# htree_layers.tcl      Block clock trunk held to M6 and M7
# =============================================================================

set_net_routing -layers M6-M7 [get_nets $::htree_nets]
