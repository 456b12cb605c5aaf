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

# Worst setup slack by path class, from the registers that end each class
set classes {
    generator   {u_round.*}
    mask        {u_mask.*}
    dot_lanes   {u_dot.*}
    scalar      {u_scalar.*}
    accumulate  {u_accum.*}
    store       {u_store.*}
    stream      {u_stream.*}
    control     {u_ctrl.*}
}
foreach {class pattern} $classes {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        puts "class_setup_ps $class none"
        continue
    }
    set path [lindex [find_timing_paths -to $cells -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        puts "class_setup_ps $class unconstrained"
    } else {
        puts [format "class_setup_ps %-11s %7.1f  %s" $class [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
}
set path [lindex [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts [format "class_setup_ps %-11s %7.1f  %s" to_ports [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
set path [lindex [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts [format "class_setup_ps %-11s %7.1f  %s" from_ports [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]

report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
