# =============================================================================
# abstract.tcl      Tile views for the block: LEF and slow timing
# =============================================================================

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_ODB)

# The view leaves the port drivers out, which the constraints honour under
# this variable; the driver would else count into every arc of the view.
set ::timing_views 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(FLOW_VIEW)_slow $::env(FLOW_VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEW_LEF)
