# =============================================================================
# ports.tcl      Block timed at its ports, flat or on its own view, one corner
# =============================================================================

# CHECK_VIEW flat reads the block's routed netlist with every tile's netlist
# and the flat parasitics; CHECK_VIEW model reads the block's Liberty view
# (CHECK_GRAD_LIB) under a wrapper of the same ports (CHECK_WRAPPER). Both
# take the block's constraints with the port delays counted from the clock
# at its port, as a chip that places the block sees them, and write the
# worst setup and hold slack of each port bit, rise and fall, so that the
# two sessions differ only by the view's arcs.
set view    $::env(CHECK_VIEW)
set corner  $::env(CHECK_CORNER)
set out     $::env(CHECK_OUT)
set started [clock seconds]

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {$view eq "flat"} {
    read_verilog $::env(CHECK_TILE_NETLIST)
    read_verilog $::env(CHECK_GRAD_NETLIST)
    link_design attn_grad
    set tiles [get_cells -filter "ref_name == attn_tile"]
    if {[llength $tiles] != 12} {
        error "expected 12 tiles, found [llength $tiles]"
    }
    # One SPEF with the nets joined at the tiles' pins, as in block.tcl
    read_spef $::env(CHECK_FLAT_SPEF)
} elseif {$view eq "model"} {
    read_liberty $::env(CHECK_GRAD_LIB)
    read_verilog $::env(CHECK_WRAPPER)
    link_design attn_grad_view
} else {
    error "CHECK_VIEW is flat or model, not $view"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC is copied line by line and read as a copy. Port drivers are left
# out, as the views were written without them. Port delays count from the
# clock at the port instead of a register's arrival. A bound that ignores
# clock latency from a port (the resets) is left out on both sides, since
# a view's arc holds the clock latency inside it; those ports are compared
# as plain recovery arcs. The view session has no cells or pins of the
# block inside it, so commands that name them, and the exceptions that use
# their lists, stay out there; they bound paths inside the block only.
# Every command left out is listed beside the copy.
set channel [open $::env(CHECK_SDC)]
set lines {}
set line ""
foreach part [split [read $channel] \n] {
    if {[string index $part end] eq "\\"} {
        append line [string range $part 0 end-1] " "
        continue
    }
    lappend lines "$line$part"
    set line ""
}
close $channel

set copy {}
set left_out {}
set rebased 0
set internal_lists {}
set index 0
while {$index < [llength $lines]} {
    set text [lindex $lines $index]
    incr index
    set trimmed [string trim $text]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        lappend copy $text
        continue
    }
    set internal 0
    if {$view eq "model"} {
        set internal [regexp {get_cells|get_pins} $text]
        foreach name $internal_lists {
            if {[string first "\$$name" $text] >= 0} {
                set internal 1
            }
        }
    }
    set drop [expr {$internal || [regexp {^set_driving_cell\s} $trimmed]
                    || [regexp {^set_max_delay\s.*-ignore_clock_latency.*-from \[get_ports } $trimmed]}]
    if {!$drop} {
        if {[regsub -all {\[at_mean_arrival ([A-Za-z_]+)\]} $text {[list -clock \1]} text]} {
            incr rebased
        }
        lappend copy $text
        continue
    }
    # A dropped command takes its continuation lines with it
    set command $text
    while {![info complete $command] && $index < [llength $lines]} {
        append command \n [lindex $lines $index]
        incr index
    }
    if {![info complete $command]} {
        error "unfinished command at the end of $::env(CHECK_SDC)"
    }
    if {[regexp {^\s*set\s+(\S+)\s} $command -> name]} {
        lappend internal_lists $name
    }
    lappend left_out [string map {\n " "} [string trim $command]]
    lappend copy "# left out: [string map {\n " "} [string trim $command]]"
}
if {!$rebased} {
    error "no port delay counts from a mean arrival in $::env(CHECK_SDC)"
}
set channel [open $out.sdc w]
puts $channel [join $copy \n]
close $channel

set ::clock_tree_built 1
read_sdc $out.sdc

# The resets, whose bounds are left out, get an input delay of 0 to the
# clock that releases them (CHECK_RESETS: port and clock pairs), so that
# their release is compared as a recovery arc
set resets 0
if {[info exists ::env(CHECK_RESETS)]} {
    foreach {name clock} $::env(CHECK_RESETS) {
        set_input_delay 0 -clock $clock [get_ports $name]
        incr resets
    }
}

# -----------------------------------------------------------------------------
# Slack at every port bit
# -----------------------------------------------------------------------------

set summary [open $out.summary w]
puts $summary "view $view"
puts $summary "corner $corner"
puts $summary "rebased_commands $rebased"
puts $summary "left_out_commands [llength $left_out]"
puts $summary "reset_ports $resets"
puts $summary "setup_wns_ps [format %.3f [worst_slack -max]]"
puts $summary "hold_wns_ps [format %.3f [worst_slack -min]]"

set log [open $out.left_out w]
foreach command $left_out {
    puts $log [string map {\n " "} $command]
}
close $log

# A port's slack is the worst path that starts (input) or ends (output)
# there, found by a path search; a port that starts or ends no path of
# a check is unconstrained there (1e30). Clock ports carry no data path.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc port_slack {port side transition delay} {
    set paths [find_timing_paths -${transition}_${side} $port -path_delay $delay -group_path_count 1]
    set slack 1e30
    foreach path $paths {
        set value [get_property $path slack]
        if {[string is double -strict $value] && $value < $slack} {
            set slack $value
        }
    }
    return [expr {$slack > 1e29 ? "1e30" : [format %.3f $slack]}]
}
# CHECK_REPORT lists ports and checks (max or min) whose worst path is
# written out in full, clock paths expanded
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set report [open $out.report w]
    foreach {name delay} $::env(CHECK_REPORT) {
        set port [get_ports $name]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        with_output_to_variable text [list report_checks $side $port -path_delay $delay \
            -format full_clock_expanded -digits 1 -fields {slew cap input_pin}]
        puts $report $text
    }
    close $report
}

set table [open $out.ports w]
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output} || [$port is_bus]} continue
    set side [expr {$direction eq "input" ? "from" : "to"}]
    set values {}
    foreach delay {max min} {
        foreach transition {rise fall} {
            lappend values [port_slack $port $side $transition $delay]
        }
    }
    puts $table "$name $direction $values"
    incr count
}
close $table
puts $summary "ports $count"
puts $summary "seconds [expr {[clock seconds] - $started}]"
puts $summary "complete 1"
close $summary
