# =============================================================================
# clock.tcl      Verdict on clock insertion delay and skew
# =============================================================================

source [file join [file dirname [info script]] judge.tcl]

# Limits (ps)
set tile_insertion  380
set tile_skew       60
set block_insertion 650
set block_skew      120

# The top's registers are balanced to the tiles' mean arrival. Half the
# block's skew is the most either side can take, so a top register may
# stand 60 ps from that mean.
set top_offset      60

# {root {pin time}} from an arrivals table; times less the root's arrival
proc read_arrivals {file} {
    if {![file readable $file]} {
        fail "no arrival table $file"
        return {}
    }
    set channel [open $file]
    set root ""
    set pins {}
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
            fail "unparsed line in $file: $line"
            continue
        }
        lassign $line name transition time
        if {$name eq "root"} {
            set root $time
        } else {
            dict set pins $name $time
        }
    }
    close $channel
    if {$root eq "" || ![dict size $pins]} {
        fail "$file has no root or no registers"
        return {}
    }
    dict map {pin time} $pins { expr {$time - $root} }
}

proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list $high [expr {$high - $low}] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc row {corner level count insertion skew} {
    puts [format "%-8s %-22s %9d %10.1f ps %8.1f ps" $corner $level $count $insertion $skew]
}

puts [format "%-8s %-22s %9s %13s %11s" Corner Level Registers Insertion Skew]
foreach {tile flat} $argv {
    set tile_summary [read_summary $tile.summary]
    set flat_summary [read_summary $flat.summary]
    if {![dict size $tile_summary] || ![dict size $flat_summary]} continue
    set corner [dict get $tile_summary corner]

    # Tile alone
    set tile_pins [read_arrivals $tile.arrivals]
    if {![dict get $tile_summary propagated]} {
        fail "$corner: the tile's clock is ideal, so there is no tree to measure"
    } elseif {[dict size $tile_pins]} {
        lassign [spread [dict values $tile_pins]] insertion skew
        row $corner "tile" [dict size $tile_pins] $insertion $skew
        if {$insertion > $tile_insertion} { fail "$corner: tile insertion [format %.1f $insertion] ps over $tile_insertion ps" }
        if {$skew > $tile_skew} { fail "$corner: tile skew [format %.1f $skew] ps over $tile_skew ps" }
    }

    # Flat block; a tile register's pin sits one level deeper than the top's
    if {![dict get $flat_summary propagated]} {
        fail "$corner: the block's clock is ideal, so there is no tree to measure"
        continue
    }
    set block_pins [read_arrivals $flat.arrivals]
    if {![dict size $block_pins]} continue
    set top {}
    set tiles {}
    dict for {pin time} $block_pins {
        if {[llength [split $pin /]] > 2} {
            lappend tiles $time
        } else {
            dict set top $pin $time
        }
    }
    if {![llength $tiles] || ![dict size $top]} {
        fail "$corner: flat table has [llength $tiles] tile and [dict size $top] top registers"
        continue
    }
    lassign [spread [dict values $block_pins]] insertion skew
    row $corner "block, flat" [dict size $block_pins] $insertion $skew
    if {$insertion > $block_insertion} { fail "$corner: block insertion [format %.1f $insertion] ps over $block_insertion ps" }
    if {$skew > $block_skew} { fail "$corner: block skew [format %.1f $skew] ps over $block_skew ps" }

    # Top against the tiles' mean
    set mean [lindex [spread $tiles] 2]
    set worst_pin ""
    set worst 0.0
    dict for {pin time} $top {
        if {abs($time - $mean) >= abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_pin $pin
        }
    }
    set top_mean [lindex [spread [dict values $top]] 2]
    puts [format "%-8s %-22s %9d %+10.1f ps %+8.1f ps  worst %s" $corner "top to tiles' mean" \
              [dict size $top] $worst [expr {$top_mean - $mean}] $worst_pin]
    if {abs($worst) > $top_offset} {
        fail "$corner: top register $worst_pin [format %+.1f $worst] ps from the tiles' mean, limit $top_offset ps"
    }
}
if {[llength $argv] != 6} {
    fail "expected three corners of tile and flat tables"
}
finish clock-check
