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

# The sample holds, for each pin, the path search with reconvergence
# pessimism removal (crpr), and the search and the table's value without
# it (path, pin)
proc read_sample {prefix} {
    set table {}
    if {![file readable $prefix.sample]} {
        fail "no sample table $prefix.sample"
        return {}
    }
    set channel [open $prefix.sample]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 4 || [lindex $line 1] ni {crpr path pin}
            || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
            fail "unparsed line in $prefix.sample: $line"
            continue
        }
        dict set table [lindex $line 0] [lindex $line 1] [lrange $line 2 3]
    }
    close $channel
    return $table
}

# Worst difference of two slack tables, each pin to {setup hold}, with
# the pin where it lies
proc compare_tables {corner what flat_table model_table} {
    global unconstrained
    set worst {setup 0.0 hold 0.0}
    set one_sided 0
    dict for {pin slacks} $flat_table {
        if {![dict exists $model_table $pin]} {
            fail "$corner: $pin not in the views' $what table"
            continue
        }
        foreach check {setup hold} flat_slack $slacks model_slack [dict get $model_table $pin] {
            set flat_open [expr {$flat_slack > $unconstrained}]
            set model_open [expr {$model_slack > $unconstrained}]
            if {$flat_open && $model_open} continue
            if {$flat_open != $model_open} {
                if {[incr one_sided] <= 5} {
                    fail "$corner: $check through $pin timed on one side only in the $what table (flat $flat_slack, views $model_slack)"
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
        fail "$corner: [expr {$one_sided - 5}] more checks timed on one side only in the $what table"
    }
    return $worst
}

# Without reconvergence pessimism removal a pin's table value must equal
# the worst path that a search through it finds
proc check_sample {corner side sample} {
    dict for {pin kinds} $sample {
        foreach kind {crpr path pin} {
            if {![dict exists $kinds $kind]} {
                fail "$corner: the $side sample has no $kind line for $pin"
            }
        }
        if {![dict exists $kinds path] || ![dict exists $kinds pin]} continue
        foreach check {setup hold} path_slack [dict get $kinds path] pin_slack [dict get $kinds pin] {
            if {$path_slack > 1e29 && $pin_slack > 1e29} continue
            if {abs($path_slack - $pin_slack) > 0.01} {
                fail "$corner: $side $check through $pin reads $pin_slack in the table and $path_slack by path search"
            }
        }
    }
}

proc sample_kind {sample kind} {
    set table {}
    dict for {pin kinds} $sample {
        if {[dict exists $kinds $kind]} {
            dict set table $pin [dict get $kinds $kind]
        }
    }
    return $table
}

puts [format "%-8s %-7s %6s %-6s %11s  %s" Corner Table Pins Check Difference "Worst pin"]
foreach {own flat model} [lrange $argv 1 end] {
    set own_summary [read_summary $own.summary]
    set flat_summary [read_summary $flat.summary]
    set model_summary [read_summary $model.summary]
    if {![dict size $own_summary] || ![dict size $flat_summary] || ![dict size $model_summary]} continue
    set corner [dict get $flat_summary corner]
    set flat_ports [read_ports $flat]
    set model_ports [read_ports $model]
    if {![dict size $flat_ports] || [dict size $flat_ports] != [dict size $model_ports]} {
        fail "$corner: flat has [dict size $flat_ports] tile pins, the views [dict size $model_ports]"
        continue
    }
    set flat_sample [read_sample $flat]
    set model_sample [read_sample $model]
    if {![dict size $flat_sample] || [dict size $flat_sample] != [dict size $model_sample]} {
        fail "$corner: flat has [dict size $flat_sample] sampled pins, the views [dict size $model_sample]"
        continue
    }

    # Flat port delays count from the views' reference registers; the
    # flat session's own choice is shown beside them
    foreach clock {clk cfg_clk} {
        foreach side {own flat views} summary [list $own_summary $flat_summary $model_summary] {
            if {![dict exists $summary reference_$clock] || ![dict exists $summary reference_${clock}_ps]} {
                fail "$corner: the $side summary names no port reference for $clock"
                continue
            }
            puts [format "%-8s reference %-7s %-5s %8.1f ps  %s" $corner $clock $side \
                      [dict get $summary reference_${clock}_ps] [dict get $summary reference_$clock]]
        }
        if {[dict exists $flat_summary reference_$clock] && [dict exists $model_summary reference_$clock]
            && [dict get $flat_summary reference_$clock] ne [dict get $model_summary reference_$clock]} {
            fail "$corner: flat port delays of $clock count from another register than the views'"
        }
    }
    check_sample $corner flat $flat_sample
    check_sample $corner views $model_sample

    foreach what {ports sample} \
            flat_table [list $flat_ports [sample_kind $flat_sample crpr]] \
            model_table [list $model_ports [sample_kind $model_sample crpr]] {
        set worst [compare_tables $corner $what $flat_table $model_table]
        foreach check {setup hold} {
            set difference [dict get $worst $check]
            set pin [expr {[dict exists $worst ${check}_pin] ? [dict get $worst ${check}_pin] : "-"}]
            puts [format "%-8s %-7s %6d %-6s %+8.1f ps  %s" $corner $what [dict size $flat_table] $check $difference $pin]
            if {abs($difference) > $limit} {
                fail "$corner: $check slack through $pin differs by [format %.1f $difference] ps in the $what table, limit $limit ps"
            }
        }
    }
}
if {[llength $argv] != 10} {
    fail "expected three corners of flat, flat pin and view sessions"
}
finish model-compare
