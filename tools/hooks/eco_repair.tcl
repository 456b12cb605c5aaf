# =============================================================================
# eco_repair.tcl      Router commands of the timing ECO
# =============================================================================

# Violations of the routed database, counted without routing
proc eco_violations {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set count 0
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type:} $line]} {
            incr count
        } elseif {![regexp {^\s+(srcs:|bbox\s*=)} $line] && [string trim $line] ne ""} {
            error "unread line in $report: $line"
        }
    }
    close $file
    return $count
}

# Repair on the router's extraction, routing and extracting again after
# each round, which is taken back if it loses
proc eco_repair {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
