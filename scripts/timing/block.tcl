# =============================================================================
# block.tcl      Block timed flat or on tile views, one corner
# =============================================================================

# CHECK_VIEW flat reads the tile's netlist for every copy and the flat
# parasitics;
# CHECK_VIEW model reads the tile's Liberty view in their place.
set view    $::env(CHECK_VIEW)
set corner  $::env(CHECK_CORNER)
set out     $::env(CHECK_OUT)
set started [clock seconds]

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {$view eq "flat"} {
    read_verilog $::env(CHECK_TILE_NETLIST)
} else {
    read_liberty $::env(CHECK_TILE_LIB)
}
read_verilog $::env(CHECK_GRAD_NETLIST)
link_design attn_grad

set tiles [get_cells -filter "ref_name == attn_tile"]
if {[llength $tiles] != 12} {
    error "expected 12 tiles, found [llength $tiles]"
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# Flat, one SPEF that joins the block's nets and the tiles' at the tiles'
# pins (CHECK_FLAT_SPEF, from scripts/timing/merge_spef.py): read one by
# one, a net across a tile's edge kept only a part of its wire.
if {$view eq "flat"} {
    read_spef $::env(CHECK_FLAT_SPEF)
} else {
    read_spef $::env(CHECK_GRAD_SPEF)
}

# With CHECK_REFERENCE, port delays count from the registers that the
# views' session picked (reference_CLOCK lines of its summary) instead of
# the register nearest this session's mean, so that port paths differ
# between the sessions only by the tile views
set sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
    set channel [open $::env(CHECK_REFERENCE)]
    set references {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^reference_(\S+) (\S+)$} $line -> clock name] && ![string match *_ps $clock]} {
            dict set references $clock $name
        }
    }
    close $channel
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    dict for {clock name} $references {
        set pattern [string map {[ \\[ ] \\]} $name]
        set call "\[at_mean_arrival $clock\]"
        if {[string first $call $text] < 0} {
            error "no port delay of $clock counts from its mean arrival in $sdc"
        }
        set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
    }
    if {![dict size $references]} {
        error "no port reference in $::env(CHECK_REFERENCE)"
    }
    set sdc $out.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
}

set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $sdc

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set summary [open $out.summary w]
puts $summary "view $view"
puts $summary "corner $corner"
puts $summary "propagated $::clock_tree_built"
puts $summary "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $summary "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 3]"

# Port delays count from the register nearest the mean clock arrival that
# the constraints picked, which differs between the flat and the view
# session because the views hide the tiles' registers
if {![info exists references]} {
    set references {}
    foreach key [array names ::clock_arrival::chosen] {
        dict set references [lindex [split $key ,] 0] [get_full_name $::clock_arrival::chosen($key)]
    }
}
foreach clock [lsort [dict keys $references]] {
    set pin [get_pins [string map {[ \\[ ] \\]} [dict get $references $clock]]]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    puts $summary "reference_$clock [get_full_name $pin]"
    puts $summary "reference_${clock}_ps [format %.1f $arrival]"
}

# -----------------------------------------------------------------------------
# Slack through every tile pin
# -----------------------------------------------------------------------------

# A tile pin is a leaf pin of the view, but a hierarchical pin in flat
# timing, where it has no slack of its own. There the paths through an
# input are those to its loads inside the tile, and through an output
# those to its loads outside, so the worst of those loads stands for it.
proc through_slack {pin side} {
    set slack 1e30
    if {![$pin is_hierarchical]} {
        set value [get_property $pin slack_$side]
        return [expr {[string is double -strict $value] && $value < 1e30 ? $value : 1e30}]
    }
    set inside "[get_full_name [$pin instance]]/"
    set input [expr {[get_property $pin direction] eq "input"}]
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_hierarchical] || ![$other is_load]} continue
        set within [string equal -length [string length $inside] $inside [get_full_name $other]]
        if {$within != $input} continue
        set value [get_property $other slack_$side]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    $pins finish
    return $slack
}

# Worst slack of the paths that a search through the pin finds
proc path_slack {pin side} {
    set slack 1e30
    foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
        set value [get_property $path slack]
        if {$value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# CHECK_TABLES 0 leaves the tables out where only slack and arrivals are read
if {![info exists ::env(CHECK_TABLES)] || $::env(CHECK_TABLES)} {
    # The clock pin carries no data path, and supply pins, which a view may
    # list as inputs, are left unconnected in the netlist
    set signal_pins {}
    set skipped 0
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile] {
            if {[$pin port_name] eq "clk" || [$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$pin net] eq ""} {
                incr skipped
                continue
            }
            lappend signal_pins $pin
        }
    }
    puts $summary "skipped_pins $skipped"

    # Every 97th signal pin by name is also searched path by path
    set signal_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $signal_pins]
    set sample {}
    for {set index 0} {$index < [llength $signal_pins]} {incr index 97} {
        lappend sample [lindex $signal_pins $index]
    }

    # With reconvergence pessimism removal on, a pin's slack property inside
    # the tile read up to 34 ps above the worst path through the pin, so the
    # table of every pin is taken with it off, where the two agree. The
    # sample is searched both ways.
    set table [open $out.sample w]
    foreach pin $sample {
        puts $table [format "%s crpr %.3f %.3f" [get_full_name $pin] [path_slack $pin max] [path_slack $pin min]]
    }
    sta::set_crpr_enabled 0
    foreach pin $sample {
        puts $table [format "%s path %.3f %.3f" [get_full_name $pin] [path_slack $pin max] [path_slack $pin min]]
        puts $table [format "%s pin %.3f %.3f" [get_full_name $pin] [through_slack $pin max] [through_slack $pin min]]
    }
    close $table

    set table [open $out.ports w]
    foreach pin $signal_pins {
        puts $table [format "%s %s %.3f %.3f" [get_full_name $pin] [get_property $pin direction] \
                         [through_slack $pin max] [through_slack $pin min]]
    }
    close $table
    sta::set_crpr_enabled 1
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

if {$view eq "flat" && $sdc eq $::env(CHECK_SDC)} {
    source [file join [file dirname [info script]] arrivals.tcl]
    write_arrivals $out.arrivals
}

puts $summary "seconds [expr {[clock seconds] - $started}]"
puts $summary "complete 1"
close $summary
