# =============================================================================
# slew_judge.tcl      Verdict on the design rules of both levels
# =============================================================================

# Arguments: the output prefixes of scripts/timing/slew.tcl sessions. Each
# session is one item, LEVEL:slew/MODE/CORNER. An item fails with any pin
# over the timer's slew, capacitance or fanout limit, or any clock-network
# pin over the SDC's clock-path slew limit.

source [file join [file dirname [info script]] judge.tcl]

# Summary lines are "key value"; violator and clock_pin_over repeat
proc read_slew_summary {file} {
    if {![file readable $file]} {
        fail "no summary $file"
        return {}
    }
    set channel [open $file]
    set values [dict create violator {} clock_pin_over {}]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[catch {llength $line} count] || $count != 2} {
            fail "unparsed line in $file: $line"
            continue
        }
        lassign $line key value
        if {$key in {violator clock_pin_over}} {
            dict lappend values $key $value
        } else {
            dict set values $key $value
        }
    }
    close $channel
    foreach key {complete level mode corner clock_limit_ps violators clock_pins clock_over clock_worst} {
        if {![dict exists $values $key]} {
            fail "$file has no $key line"
            return {}
        }
    }
    return $values
}

if {![llength $argv]} {
    fail "no sessions given"
}
foreach prefix $argv {
    set values [read_slew_summary $prefix.summary]
    if {![dict size $values]} {
        continue
    }
    set item "[dict get $values level]:slew/[dict get $values mode]/[dict get $values corner]"
    set limit [dict get $values clock_limit_ps]
    set worst [dict get $values clock_worst]
    set over [dict get $values clock_over]
    set violators [dict get $values violators]
    if {[dict get $values clock_pins] < 2} {
        fail "$item: the clock network has [dict get $values clock_pins] pins"
        continue
    }
    set text [format "%s: %d pins over a design rule, %d clock pins over %s ps; worst clock pin %s %s ps of %d" \
                  $item $violators $over $limit [lindex $worst 0] [lindex $worst 1] [dict get $values clock_pins]]
    if {$violators || $over} {
        foreach entry [dict get $values clock_pin_over] {
            append text [format "\n      clock pin %s %s ps (at most %s)" {*}$entry $limit]
        }
        foreach entry [dict get $values violator] {
            append text [format "\n      rule %s %s over its limit %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
        }
        fail $text
    } else {
        puts "  pass $text"
    }
}
finish slew-check
