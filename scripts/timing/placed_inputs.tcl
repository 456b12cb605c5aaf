# =============================================================================
# placed_inputs.tcl      Placed netlist, estimated SPEF and tile views
# =============================================================================

# Stands in for the routed inputs while they do not exist: the checks then
# run on a placed level with parasitics estimated from the placement.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

if {[info exists ::env(CHECK_OUT)] && $::env(CHECK_OUT) ne ""} {
    write_verilog $::env(CHECK_OUT).v
    estimate_parasitics -placement -spef_file $::env(CHECK_OUT).spef
} else {
    estimate_parasitics -placement
}

# Timing view of the placed tile at this corner, written as the flow writes
# its own: without port drivers and with no source latency
if {[info exists ::env(CHECK_VIEW)] && $::env(CHECK_VIEW) ne ""} {
    set ::timing_views 1
    read_sdc $::env(CHECK_SDC)
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name attn_tile_$::env(CHECK_CORNER) $::env(CHECK_VIEW)

    # The view folds in the clock net as it stands, which before the tree
    # is one unbuffered net of some 20 ns. Its clock tree arcs are cut out,
    # so the view is timed on ideal clocks as the placed block is.
    set channel [open $::env(CHECK_VIEW)]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set group {}
    foreach line $lines {
        if {![llength $group] && [regexp {^(\s*)timing\(\) \{\s*$} $line -> opening]} {
            set group [list $line]
            continue
        }
        if {[llength $group]} {
            lappend group $line
            if {$line eq "$opening\}"} {
                if {![regexp {timing_type : (min|max)_clock_tree_path;} [join $group \n]]} {
                    lappend kept {*}$group
                }
                set group {}
            }
            continue
        }
        lappend kept $line
    }
    set channel [open $::env(CHECK_VIEW) w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
