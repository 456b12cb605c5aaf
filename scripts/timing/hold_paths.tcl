# =============================================================================
# hold_paths.tcl      Worst hold paths of the routed tile
# =============================================================================

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TILE_NETLIST)
link_design attn_tile
read_spef $::env(CHECK_TILE_SPEF)

# Constraints after the parasitics, as the ECO reads them
set ::clock_tree_built 1
read_sdc $::env(CHECK_TILE_SDC)

# Worst ends, then one whole path from each buffered input bus
report_checks -path_delay min -group_path_count 10 -format end -digits 1
foreach port $::env(CHECK_PORTS) {
    report_checks -path_delay min -from [get_ports $port] -fields {fanout cap slew} -digits 1
}
