# =============================================================================
# tile_cts.tcl      Tile repair after the clock tree
# =============================================================================

# Port delays count from the register nearest the mean clock arrival, which
# the constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# Setup at the slow corner, hold at the fast one
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
