# =============================================================================
# slew.tcl      Design rules of one level, one mode and one corner
# =============================================================================

# Reads a routed level with its extracted parasitics and a mode's SDC, and
# writes every pin over its slew, capacitance or fanout limit, with the
# limit that the timer holds it to. The clock network is walked from each
# clock's source through buffers, inverters and clock gates down to the
# register and tile pins, and every pin on it is also held to the SDC's
# clock-path slew limit here, so that the verdict does not rest on the
# timer's own choice between the design's and the clock path's limit.
#
# CHECK_LEVEL attn_tile or attn_grad; CHECK_MODE func or shift;
# CHECK_CORNER SS, TT or FF; CHECK_LIBS the corner's cell libraries;
# CHECK_NETLIST, CHECK_SPEF, CHECK_SDC; CHECK_TILE_LIB the tile's view of
# the corner (attn_grad only); CHECK_OUT the output prefix.

set level   $::env(CHECK_LEVEL)
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set out     $::env(CHECK_OUT)
set sdc     $::env(CHECK_SDC)
set started [clock seconds]

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {$level eq "attn_grad"} {
    read_liberty $::env(CHECK_TILE_LIB)
}
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $sdc

# The SDC's clock-path limit, in the SDC's unit (ps)
set channel [open $sdc]
set text [read $channel]
close $channel
set clock_limit ""
foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} $line -> value]} {
        set clock_limit $value
    }
}
if {$clock_limit eq ""} {
    error "$sdc sets no set_max_transition -clock_path"
}

# -----------------------------------------------------------------------------
# The timer's design-rule violators
# -----------------------------------------------------------------------------

sta::redirect_file_begin $out.violators
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
sta::redirect_file_end

# Every line of the report is read: a header, a rule line or a violator
set violators {}
set channel [open $out.violators]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match -* $line]} {
        continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line]} {
        continue
    }
    if {[regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
        continue
    }
    if {[regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
        lappend violators [list $pin $limit $value $slack]
        continue
    }
    close $channel
    error "unparsed line in $out.violators: $line"
}
close $channel

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

# The pin's worse late slew, in the SDC's unit (ps)
proc pin_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Each pin is listed once; each port and cell output is expanded once,
# into its net's loads and the outputs of the cells that pass the clock on
set listed [dict create]
set expanded [dict create]
set clock_pins {}
proc list_pin {name object} {
    global listed clock_pins
    if {![dict exists $listed $name]} {
        dict set listed $name 1
        lappend clock_pins [list $name [pin_slew $object]]
    }
}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [get_full_name $source]
    }
}
while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $expanded $name]} {
        continue
    }
    dict set expanded $name 1
    # A port's net carries its name
    set object [get_ports -quiet $name]
    if {![llength $object]} {
        set object [get_pins $name]
        set nets [get_nets -quiet -of_objects $object]
    } else {
        set nets [get_nets -quiet $name]
    }
    list_pin $name $object
    if {![llength $nets]} {
        error "no net on the clock network's $name"
    }
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_name [get_full_name $load]
            list_pin $load_name $load
            set cell [get_cells -of_objects $load]
            set ref [get_property $cell ref_name]
            # Buffers, inverters and clock gates pass the clock on from
            # their clock input; registers and tiles end it
            if {[regexp {^(BUF|INV|HB|CKINV)} $ref] || ([string match ICG* $ref] && [get_property $load lib_pin_name] eq "CLK")} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue [get_full_name $output]
                }
            }
        }
        foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
            list_pin [get_full_name $load] $load
        }
    }
}
if {![llength $clock_pins]} {
    error "no clock network found from the clocks' sources"
}

set clock_over {}
set clock_worst {"" -1.0}
foreach entry $clock_pins {
    lassign $entry pin value
    set value_ps $value
    if {$value_ps > [lindex $clock_worst 1]} {
        set clock_worst [list $pin $value_ps]
    }
    if {$value_ps > $clock_limit} {
        lappend clock_over [list $pin $value_ps]
    }
}
set clock_over [lsort -real -decreasing -index 1 $clock_over]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set channel [open $out.pins w]
foreach entry [lsort -real -decreasing -index 1 $clock_pins] {
    puts $channel [format "%s %.2f" {*}$entry]
}
close $channel

set summary [open $out.summary w]
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "clock_limit_ps $clock_limit"
puts $summary "violators [llength $violators]"
foreach entry [lrange [lsort -real -increasing -index 3 $violators] 0 4] {
    lassign $entry pin limit value slack
    puts $summary "violator [list [list $pin $limit $value]]"
}
puts $summary "clock_pins [llength $clock_pins]"
puts $summary "clock_over [llength $clock_over]"
foreach entry [lrange $clock_over 0 4] {
    puts $summary "clock_pin_over [list [list [lindex $entry 0] [format %.2f [lindex $entry 1]]]]"
}
puts $summary "clock_worst [list [list [lindex $clock_worst 0] [format %.2f [lindex $clock_worst 1]]]]"
puts $summary "seconds [expr {[clock seconds] - $started}]"
puts $summary "complete 1"
close $summary
