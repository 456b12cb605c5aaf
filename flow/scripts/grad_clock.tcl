# =============================================================================
# grad_clock.tcl      Clock arrival helpers of the block
# =============================================================================

# Clock arrival at a pin, midway between early and late, which takes the
# derates out; at the slow corner, where the tree is balanced.
proc grad_arrival {pin} {
    set scene [lindex [sta::scenes] 0]
    foreach candidate [sta::scenes] {
        if {[$candidate name] eq "slow"} {
            set scene $candidate
        }
    }
    with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc grad_mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Register clock pins behind a net, through buffers, inverters and gates
proc grad_sinks {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found [get_pins "[string map {\\ {}} [$inst getName]]/CLK"]
                }
            }
        }
        set front $next
    }
    return $found
}

proc grad_pin_arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [grad_arrival $pin]
        if {$value ne ""} {
            lappend values $value
        }
    }
    return $values
}

proc grad_driver {pin} {
    get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# Latency of a view's clock tree arc (min or max) at a slew, from its table
proc grad_view_latency {text kind slew} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
        return ""
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
    set index [split $index ,]
    for {set k 1} {$k < [llength $index] - 1 && [lindex $index $k] < $slew} {incr k} {}
    set x0 [lindex $index [expr {$k - 1}]]
    set x1 [lindex $index $k]
    set y0 [lindex $values [expr {$k - 1}]]
    set y1 [lindex $values $k]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
