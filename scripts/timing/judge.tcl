# =============================================================================
# judge.tcl      Reading session results for the check verdicts
# =============================================================================

set ::failures {}

proc fail {text} {
    lappend ::failures $text
}

# A summary without its closing line came from a session that stopped
proc read_summary {file} {
    if {![file readable $file]} {
        fail "no summary $file"
        return {}
    }
    set channel [open $file]
    set values {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set values {*}$line
        } elseif {[string trim $line] ne ""} {
            fail "unparsed line in $file: $line"
        }
    }
    close $channel
    if {![dict exists $values complete]} {
        fail "incomplete summary $file"
        return {}
    }
    return $values
}

proc finish {check} {
    foreach text $::failures {
        puts "  $text"
    }
    if {[llength $::failures]} {
        puts "FAIL $check"
        exit 1
    }
    puts "PASS $check"
}
