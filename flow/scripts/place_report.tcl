# =============================================================================
# place_report.tcl      Placed timing, area and routability figures
# =============================================================================

set report $::env(REPORTS_DIR)/place_summary.txt
set channel [open $report w]

puts $channel "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 2]"
puts $channel "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 2]"
puts $channel "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 2]"
puts $channel "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 2]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $channel "std_cells $cells"
puts $channel "std_cell_area_um2 [format %.1f $area]"
close $channel

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $::env(REPORTS_DIR)/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/place_hold_paths.txt
report_design_area

# Routing estimate, where the tools give a hook for it
if {[info exists ::env(PNR_PLACE_HOOK)]} {
    source $::env(PNR_PLACE_HOOK)
}
