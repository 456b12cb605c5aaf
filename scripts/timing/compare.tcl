# =============================================================================
# compare.tcl      Tile pin slack, flat against the tile views
# =============================================================================

source [file join [file dirname [info script]] judge.tcl]

# Unconstrained pins carry 1e30 on both sides and compare equal
set limit [lindex $argv 0]
set unconstrained 1e29

proc read_ports {prefix} {
    set table {}
    if {![file readable $prefix.ports]} {
        fail "no pin table $prefix.ports"
        return {}
    }
    set channel [open $prefix.ports]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]
            || ![string is double -strict [lindex $line 3]]} {
            fail "unparsed line in $prefix.ports: $line"
            continue
        }
        dict set table [lindex $line 0] [lrange $line 2 3]
    }
    close $channel
    return $table
}

puts [format "%-8s %6s %-6s %11s  %s" Corner Pins Check Difference "Worst pin"]
foreach {flat model} [lrange $argv 1 end] {
    set flat_summary [read_summary $flat.summary]
    set model_summary [read_summary $model.summary]
    if {![dict size $flat_summary] || ![dict size $model_summary]} continue
    set corner [dict get $flat_summary corner]
    set flat_ports [read_ports $flat]
    set model_ports [read_ports $model]
    if {![dict size $flat_ports] || [dict size $flat_ports] != [dict size $model_ports]} {
        fail "$corner: flat has [dict size $flat_ports] tile pins, the views [dict size $model_ports]"
        continue
    }

    set worst {setup 0.0 hold 0.0}
    set one_sided 0
    dict for {pin slacks} $flat_ports {
        if {![dict exists $model_ports $pin]} {
            fail "$corner: $pin not in the views' table"
            continue
        }
        foreach check {setup hold} flat_slack $slacks model_slack [dict get $model_ports $pin] {
            set flat_open [expr {$flat_slack > $unconstrained}]
            set model_open [expr {$model_slack > $unconstrained}]
            if {$flat_open && $model_open} continue
            if {$flat_open != $model_open} {
                if {[incr one_sided] <= 5} {
                    fail "$corner: $check through $pin timed on one side only (flat $flat_slack, views $model_slack)"
                }
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            if {abs($difference) > abs([dict get $worst $check])} {
                dict set worst $check $difference
                dict set worst ${check}_pin $pin
            }
        }
    }
    if {$one_sided > 5} {
        fail "$corner: [expr {$one_sided - 5}] more checks timed on one side only"
    }
    foreach check {setup hold} {
        set difference [dict get $worst $check]
        set pin [expr {[dict exists $worst ${check}_pin] ? [dict get $worst ${check}_pin] : "-"}]
        puts [format "%-8s %6d %-6s %+8.1f ps  %s" $corner [dict size $flat_ports] $check $difference $pin]
        if {abs($difference) > $limit} {
            fail "$corner: $check slack through $pin differs by [format %.1f $difference] ps, limit $limit ps"
        }
    }
}
if {[llength $argv] != 7} {
    fail "expected three corners of flat and view tables"
}
finish model-compare
