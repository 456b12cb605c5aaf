# =============================================================================
# ports_compare.tcl      Block port slack, flat against the block's views
# =============================================================================

source [file join [file dirname [info script]] judge.tcl]

# Arguments: the limit in ps, then for each corner the flat session's
# prefix and the view session's. Unconstrained checks read 1e30 on both
# sides and compare equal.
set limit [lindex $argv 0]
set unconstrained 1e29
set checks {setup_rise setup_fall hold_rise hold_fall}

proc read_ports {prefix} {
    set table {}
    if {![file readable $prefix.ports]} {
        fail "no port table $prefix.ports"
        return {}
    }
    set channel [open $prefix.ports]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        set values [lrange $line 2 end]
        set good [expr {[llength $line] == 6 && [lindex $line 1] in {input output}}]
        foreach value $values {
            if {![string is double -strict $value]} {
                set good 0
            }
        }
        if {!$good} {
            fail "unparsed line in $prefix.ports: $line"
            continue
        }
        dict set table [lindex $line 0] [list [lindex $line 1] $values]
    }
    close $channel
    return $table
}

puts [format "%-6s %-11s %6s %11s  %s" Corner Check Ports Difference "Worst port (flat, view)"]
set corners 0
foreach {flat model} [lrange $argv 1 end] {
    set flat_summary [read_summary $flat.summary]
    set model_summary [read_summary $model.summary]
    if {![dict size $flat_summary] || ![dict size $model_summary]} continue
    set corner [dict get $flat_summary corner]
    if {[dict get $model_summary corner] ne $corner} {
        fail "the flat session is at $corner, the view session at [dict get $model_summary corner]"
        continue
    }
    incr corners
    set flat_ports [read_ports $flat]
    set model_ports [read_ports $model]
    if {![dict size $flat_ports]} {
        fail "$corner: the flat session lists no ports"
        continue
    }
    foreach port [dict keys $model_ports] {
        if {![dict exists $flat_ports $port]} {
            fail "$corner: $port is in the view but not in the flat netlist"
        }
    }

    set worst {}
    set one_sided 0
    set compared 0
    dict for {port entry} $flat_ports {
        if {![dict exists $model_ports $port]} {
            fail "$corner: $port is not a port of the view's wrapper"
            continue
        }
        lassign $entry direction flat_values
        lassign [dict get $model_ports $port] model_direction model_values
        if {$direction ne $model_direction} {
            fail "$corner: $port is an $direction flat and an $model_direction in the view"
            continue
        }
        foreach check $checks flat_slack $flat_values model_slack $model_values {
            set flat_open [expr {$flat_slack > $unconstrained}]
            set model_open [expr {$model_slack > $unconstrained}]
            if {$flat_open && $model_open} continue
            if {$flat_open != $model_open} {
                if {[incr one_sided] <= 10} {
                    fail "$corner: $check at $port timed on one side only (flat $flat_slack, view $model_slack)"
                }
                continue
            }
            incr compared
            set difference [expr {$model_slack - $flat_slack}]
            if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
                dict set worst $check [list $difference $port $flat_slack $model_slack]
            }
        }
    }
    if {$one_sided > 10} {
        fail "$corner: [expr {$one_sided - 10}] more checks timed on one side only"
    }
    if {!$compared} {
        fail "$corner: no port check was timed on both sides"
    }
    foreach check $checks {
        if {![dict exists $worst $check]} {
            puts [format "%-6s %-11s %6d %11s  %s" $corner $check [dict size $flat_ports] - -]
            continue
        }
        lassign [dict get $worst $check] difference port flat_slack model_slack
        puts [format "%-6s %-11s %6d %+8.1f ps  %s (%.1f, %.1f)" $corner $check [dict size $flat_ports] \
                  $difference $port $flat_slack $model_slack]
        if {abs($difference) > $limit} {
            fail "$corner: $check slack at $port differs by [format %.1f $difference] ps, limit $limit ps"
        }
    }
    puts [format "%-6s left out of the view session: %d commands; rebased port delays: flat %d, view %d" $corner \
              [dict get $model_summary left_out_commands] [dict get $flat_summary rebased_commands] \
              [dict get $model_summary rebased_commands]]
    if {[dict get $flat_summary rebased_commands] != [dict get $model_summary rebased_commands]} {
        fail "$corner: the two sessions rebased a different number of port delays"
    }
}
if {[llength $argv] != 7 || $corners != 3} {
    fail "expected three corners of flat and view sessions"
}
finish grad-model-compare
