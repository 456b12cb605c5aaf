# =============================================================================
# idle_share.tcl      Verdict on idle power against full load
# =============================================================================

source [file join [file dirname [info script]] .. timing judge.tcl]

# Activity must come from the simulation for nearly every pin, or the
# figures rest on the tool's default activity
set least_annotated 0.95
lassign $argv limit tiles tile_load tile_idle top_load top_idle

# Table of windows
puts [format "%-10s %-24s %10s %10s %10s %10s %10s %9s" Window "From, to (ns)" "Own cells" Internal Switching Leakage Clock Annotated]
set own {}
foreach name {tile_load tile_idle top_load top_idle} prefix [list $tile_load $tile_idle $top_load $top_idle] {
    set values [read_summary $prefix.summary]
    if {![dict size $values]} continue
    set missing {}
    foreach key {total_mw internal_mw switching_mw leakage_mw clock_mw macro_mw pins annotated window} {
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

    # The top's tiles are timing views, whose power is the macro group
    dict set own $name [expr {[dict get $values total_mw] - [dict get $values macro_mw]}]
    puts [format "%-10s %-24s %7.3f mW %7.3f mW %7.3f mW %7.3f mW %7.3f mW %8.2f%%" $name \
              [string map {, " to "} [dict get $values window]] [dict get $own $name] \
              {*}[lmap key {internal_mw switching_mw leakage_mw clock_mw} { dict get $values $key }] \
              [expr {100 * $share}]]
}
if {[dict size $own] < 4} {
    finish idle-power
}

# A level that burns more idle than loaded has its windows swapped or wrong
foreach level {tile top} {
    if {[dict get $own ${level}_idle] >= [dict get $own ${level}_load]} {
        fail "$level: idle window [format %.3f [dict get $own ${level}_idle]] mW, not below the load window's [format %.3f [dict get $own ${level}_load]] mW"
    }
}

# Block
set load [expr {$tiles * [dict get $own tile_load] + [dict get $own top_load]}]
set idle [expr {$tiles * [dict get $own tile_idle] + [dict get $own top_idle]}]
puts [format "Block, %d tiles and the top: load %.3f mW, idle %.3f mW" $tiles $load $idle]
if {$load <= 0} {
    fail "load power $load mW"
} else {
    set ratio [expr {100.0 * $idle / $load}]
    puts [format "Idle against full load: %.2f%%, limit %s%%" $ratio $limit]
    if {$ratio > $limit} {
        fail "idle power [format %.2f $ratio]% of full load, over $limit%"
    }
}
finish idle-power
