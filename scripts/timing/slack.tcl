# =============================================================================
# slack.tcl      Verdict on flat setup and hold slack
# =============================================================================

source [file join [file dirname [info script]] judge.tcl]

puts [format "%-8s %12s %12s %12s %12s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach file $argv {
    set values [read_summary $file]
    if {![dict size $values]} continue
    set row [list [dict get $values corner]]
    foreach key {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
        if {![dict exists $values $key] || ![string is double -strict [dict get $values $key]]} {
            fail "no $key in $file"
            lappend row -
            continue
        }
        lappend row [format "%.1f ps" [dict get $values $key]]
    }
    puts [format "%-8s %12s %12s %12s %12s" {*}$row]
    foreach key {setup_wns_ps hold_wns_ps} {
        if {[dict exists $values $key] && [string is double -strict [dict get $values $key]]
            && [dict get $values $key] < 0} {
            fail "[dict get $values corner] $key [dict get $values $key] below 0"
        }
    }
}
if {[llength $argv] != 3} {
    fail "expected three corners, got [llength $argv]"
}
finish flat-timing
