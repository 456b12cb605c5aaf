# =============================================================================
# tile_views.tcl      Timing view of the routed tile at one corner
# =============================================================================

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)

# The view leaves the port drivers out, which the constraints honour under
# ::timing_views, and port delays refer to the built tree.
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_clock_latency -source 0 [all_clocks]

# Timing settings that a level's views add, as the block's do
if {[info exists ::env(PNR_VIEWS_HOOK)] && $::env(PNR_VIEWS_HOOK) ne ""} {
    source $::env(PNR_VIEWS_HOOK)
}

write_timing_model -library_name $::env(FLOW_VIEW) $::env(FLOW_VIEW_LIB)
