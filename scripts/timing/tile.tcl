# =============================================================================
# tile.tcl      Tile alone at one corner, slack and clock arrivals
# =============================================================================

set corner  $::env(CHECK_CORNER)
set out     $::env(CHECK_OUT)
set started [clock seconds]

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TILE_NETLIST)
link_design attn_tile
read_spef $::env(CHECK_TILE_SPEF)

set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_TILE_SDC)

set summary [open $out.summary w]
puts $summary "view tile"
puts $summary "corner $corner"
puts $summary "propagated $::clock_tree_built"
puts $summary "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 3]"

source [file join [file dirname [info script]] arrivals.tcl]
write_arrivals $out.arrivals

puts $summary "seconds [expr {[clock seconds] - $started}]"
puts $summary "complete 1"
close $summary
