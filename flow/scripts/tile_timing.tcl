# =============================================================================
# tile_timing.tcl      Routed tile timing at one corner and mode
# =============================================================================

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Summary
puts "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "hold_wns_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "hold_tns_ps  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"

# Register clock arrivals, midway between early and late
dict for {corner pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock_latency_ps min %.1f mean %.1f max %.1f skew %.1f over %d registers" \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
}

report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
