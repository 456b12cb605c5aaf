# =============================================================================
# arrivals.tcl      Clock arrival at every clk register, without derates
# =============================================================================

# Writes the root's arrival and every edge-triggered register's, late, on
# the register's active transition. Derates are taken off first, so the
# session's slack must have been read before.
proc write_arrivals {file} {
    unset_timing_derate
    set channel [open $file w]
    set root [sta::get_port_pin [get_ports clk]]
    puts $channel "root [get_full_name $root] [get_property $root arrival_max_rise]"
    foreach transition {rise fall} {
        foreach pin [all_registers -${transition}_clock clk -edge_triggered -clock_pins] {
            puts $channel "[get_full_name $pin] $transition [get_property $pin arrival_max_$transition]"
        }
    }
    close $channel
}
