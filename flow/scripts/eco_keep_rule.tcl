# =============================================================================
# eco_keep_rule.tcl      Keep-rule ECO on the routed tile
# =============================================================================

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

set changed_nets [dict create]
set new_cells    {}

proc fail {message} {
    puts "ECO-ERROR: $message"
    exit 1
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc net_name_at {inst_name pin} {
    set iterm [[inst_of $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $inst_name/$pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# Moves one input pin to another net, after checking the net it stands on
proc move_pin {inst_name pin from to} {
    set now [net_name_at $inst_name $pin]
    if {$now ne $from} {
        fail "$inst_name/$pin is on '$now', expected '$from'"
    }
    set iterm [[inst_of $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect [net_of $to]
    dict set ::changed_nets $from 1
    dict set ::changed_nets $to 1
    puts [format "ECO: pin %-10s %-4s %-14s -> %s" $inst_name $pin $from $to]
}

# -----------------------------------------------------------------------------
# Comparator cone
# -----------------------------------------------------------------------------

# Fan-in of the held keep flag, back to registers and ports
proc cone_of {inst_name pin} {
    set cone  [dict create]
    set leafs [dict create]
    set stack [list [[[inst_of $inst_name] findITerm $pin] getNet]]
    while {[llength $stack] > 0} {
        set net   [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            dict set leafs [$net getName] port
            continue
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            dict set leafs [$net getName] [$inst getName]
            continue
        }
        if {[dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] [$master getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stack [$iterm getNet]
            }
        }
    }
    return [list $cone $leafs]
}

set keep_flop {u_scalar.keep_held$_DFFE_PP_}
lassign [cone_of $keep_flop D] cone leafs
puts "ECO: cone of $keep_flop/D holds [dict size $cone] cells"
foreach name [lsort [dict keys $cone]] {
    puts [format "ECO: cone cell %-18s %s" $name [dict get $cone $name]]
}
foreach net [lsort [dict keys $leafs]] {
    puts [format "ECO: cone start %-10s %s" $net [dict get $leafs $net]]
}

# Threshold register outputs (QN, so each net is the inverted bit)
set threshold_n {}
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [inst_of "u_store.threshold\[$bit\]\$_DFF_P_"]
    lappend threshold_n [[[$flop findITerm QN] getNet] getName]
}
puts "ECO: inverted threshold bits 0 to 7: $threshold_n"

# Cone pins on a net, scan inputs and cells outside the cone left out
proc cone_pins {net_name} {
    set pins {}
    foreach iterm [[net_of $net_name] getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $::cone $inst_name]} {
            lappend pins [list $inst_name [[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Exchanges the cone's pins between a draw net and a threshold net of the
# same polarity
proc exchange {draw threshold} {
    set draw_pins      [cone_pins $draw]
    set threshold_pins [cone_pins $threshold]
    foreach pin $draw_pins {
        move_pin {*}$pin $draw $threshold
    }
    foreach pin $threshold_pins {
        move_pin {*}$pin $threshold $draw
    }
}

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

# Places a new cell on the filler run nearest to a cone cell. Only fillers
# whose widths add up to the cell's exactly are taken out, so no other cell
# moves and no gap is left.
proc place_new {master_name name near} {
    set master [$::db findMaster $master_name]
    set width  [$master getWidth]
    set anchor [[inst_of $near] getLocation]
    set runs [dict create]
    foreach inst [$::block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($y - [lindex $anchor 1]) > 3000 || abs($x - [lindex $anchor 0]) > 6000} {
            continue
        }
        dict lappend runs $y [list $x [[$inst getMaster] getWidth] $inst]
    }
    set best ""
    set best_distance 1e12
    dict for {y fillers} $runs {
        set fillers [lsort -integer -index 0 $fillers]
        for {set first 0} {$first < [llength $fillers]} {incr first} {
            set start [lindex $fillers $first 0]
            set end   $start
            set taken {}
            for {set next $first} {$next < [llength $fillers]} {incr next} {
                lassign [lindex $fillers $next] x w inst
                if {$x != $end} {
                    break
                }
                lappend taken $inst
                set end [expr {$x + $w}]
                if {$end - $start >= $width} {
                    break
                }
            }
            if {$end - $start != $width} {
                continue
            }
            set distance [expr {abs($start - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $start $y $taken]
            }
        }
    }
    if {$best eq ""} {
        fail "no filler run of $width near $near"
    }
    lassign $best x y taken
    set orient [[lindex $taken 0] getOrient]
    foreach inst $taken {
        puts "ECO: filler [$inst getName] taken out at [$inst getLocation]"
        odb::dbInst_destroy $inst
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $name
    puts "ECO: new cell $name $master_name at $x $y $orient, [format %.2f [expr {$best_distance / 1000.0}]] um from $near"
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::changed_nets $name 1
    return $net
}

proc connect_new {inst_name pin net_name} {
    [[inst_of $inst_name] findITerm $pin] connect [net_of $net_name]
    dict set ::changed_nets $net_name 1
    puts [format "ECO: pin %-10s %-4s %-14s -> %s" $inst_name $pin new $net_name]
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0.25
set_routing_layers -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Bits 1 to 5: the byte select leaves each draw bit on a net of its own,
# inverted like the threshold's flop output, so the pins are exchanged
foreach {bit draw} {1 _31395_ 2 _31389_ 3 _31384_ 4 _31379_ 5 _31373_} {
    puts "ECO: bit $bit exchanges draw $draw with threshold [lindex $threshold_n $bit]"
    exchange $draw [lindex $threshold_n $bit]
}

# Bit 0: the select's last term and the threshold bit share one gate, so
# the draw bit stands on no net. The gate takes the inverted threshold
# bit, a new NAND gives the draw bit in true polarity, and the bit's term
# becomes draw and not threshold. The threshold bit's inverter is then
# free, and serves bit 6.
set threshold_0 [lindex $threshold_n 0]
move_pin _55035_ C1 _31399_ $threshold_0
place_new NAND3x1_ASAP7_75t_R eco_keep_nand_draw0 _55036_
new_net eco_keep_draw0
connect_new eco_keep_nand_draw0 A _31397_
connect_new eco_keep_nand_draw0 B _31398_
connect_new eco_keep_nand_draw0 C _31400_
connect_new eco_keep_nand_draw0 Y eco_keep_draw0
move_pin _55036_ A1 _31397_ eco_keep_draw0
move_pin _55036_ A2 _31398_ $threshold_0
move_pin _55036_ A3 _31400_ $threshold_0

# Bits 6 and 7: the draw bit stands in true polarity and the threshold
# bit inverted, with no net of the other polarity, so each needs both
# inversions. The freed inverter gives threshold bit 6.
foreach {bit draw spare} {6 _31369_ _55034_ 7 _31410_ ""} {
    set threshold [lindex $threshold_n $bit]
    set draw_pins      [cone_pins $draw]
    set threshold_pins [cone_pins $threshold]
    if {$spare ne ""} {
        set true_threshold [net_name_at $spare Y]
        move_pin $spare A $threshold_0 $threshold
    } else {
        set true_threshold eco_keep_threshold$bit
        place_new INVx1_ASAP7_75t_R eco_keep_inv_threshold$bit _55046_
        new_net $true_threshold
        connect_new eco_keep_inv_threshold$bit A $threshold
        connect_new eco_keep_inv_threshold$bit Y $true_threshold
    }
    set inverted_draw eco_keep_draw${bit}_n
    place_new INVx1_ASAP7_75t_R eco_keep_inv_draw$bit _55046_
    new_net $inverted_draw
    connect_new eco_keep_inv_draw$bit A $draw
    connect_new eco_keep_inv_draw$bit Y $inverted_draw
    foreach pin $draw_pins {
        move_pin {*}$pin $draw $true_threshold
    }
    foreach pin $threshold_pins {
        move_pin {*}$pin $threshold $inverted_draw
    }
}

# -----------------------------------------------------------------------------
# Route the changed nets
# -----------------------------------------------------------------------------

check_placement -verbose
global_connect

foreach name [lsort [dict keys $changed_nets]] {
    set net [net_of $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $changed_nets] nets rerouted: [lsort [dict keys $changed_nets]]"
puts "ECO: [llength $new_cells] new cells: $new_cells"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

lassign [cone_of $keep_flop D] cone leafs
puts "ECO: cone after the change holds [dict size $cone] cells"

# Outputs
# The netlist leaves out cells without signal pins (fill, taps), as the
# final stage writes it.
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
