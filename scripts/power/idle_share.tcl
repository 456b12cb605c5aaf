# =============================================================================
# idle_share.tcl      Verdict on idle power against full load
# =============================================================================

source [file join [file dirname [info script]] .. timing judge.tcl]

# Activity must come from the simulation for nearly every pin, or the
# figures rest on the tool's default activity
set least_annotated 0.95
lassign $argv limit load idle

puts [format "%-6s %-24s %10s %10s %10s %10s %10s" Window "From, to (ns)" "Total" Internal Switching Leakage Clock]
set totals {}
foreach name {load idle} prefix [list $load $idle] {
    set values [read_summary $prefix.summary]
    if {![dict size $values]} continue
    set missing {}
    foreach key {total_mw internal_mw switching_mw leakage_mw clock_mw pins annotated window} {
        if {![dict exists $values $key]} {
            lappend missing $key
        }
    }
    if {[llength $missing]} {
        fail "$name: no [join $missing {, }] in $prefix.summary"
        continue
    }
    set share [expr {double([dict get $values annotated]) / [dict get $values pins]}]
    if {$share < $least_annotated} {
        fail "$name: activity annotated on [format %.1f [expr {100 * $share}]]% of pins"
    }
    puts [format "%-6s %-24s %7.3f mW %7.3f mW %7.3f mW %7.3f mW %7.3f mW" $name \
              [string map {, " to "} [dict get $values window]] \
              {*}[lmap key {total_mw internal_mw switching_mw leakage_mw clock_mw} { dict get $values $key }]]
    dict set totals $name [dict get $values total_mw]
}
if {[dict size $totals] == 2} {
    if {[dict get $totals load] <= 0} {
        fail "load power [dict get $totals load] mW"
    } else {
        set ratio [expr {100.0 * [dict get $totals idle] / [dict get $totals load]}]
        puts [format "Idle against full load: %.1f%%, limit %s%%" $ratio $limit]
        if {$ratio > $limit} {
            fail "idle power [format %.1f $ratio]% of full load, over $limit%"
        }
    }
}
finish idle-power
