# =============================================================================
# scan.tcl      Scan flop swap after floorplan, chain stitch after placement
# =============================================================================

# Sourced twice: after the floorplan the plain flops are swapped, and once the
# cells are placed the chains are stitched by location. The state of the
# database tells the two calls apart.

set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_net_of {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

# Connects a sink pin to a net, leaving behind no tie cell or buffer that
# only fed the sink.
proc scan_hook {net sink} {
    set old [scan_net_of $sink]
    if {$old ne "" && [$old getName] eq [$net getName]} {
        return
    }
    $sink disconnect
    $sink connect $net
    if {$old ne ""} {
        scan_prune $old
    }
}

# Port buffers of the same cell as the flow put on the other ports
proc scan_port_master {direction} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [scan_net_of $bterm]
        if {[$bterm getIoType] ne $direction || $net eq ""} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                return $master
            }
        }
    }
    return [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
}

proc scan_buffer {name master input output bterm} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block $master $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
}

# The net behind an input port's buffer, which gets one if it has none
proc scan_input_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [scan_port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    return [scan_net_of $pin]
                }
            }
        }
    }
    regsub -all {[][]} $name _ plain
    set inner [odb::dbNet_create $block "${plain}_buffered"]
    scan_buffer "${plain}_buffer" [scan_port_master INPUT] $net $inner $bterm
    return $inner
}

# Drives an output port from a net through a port buffer: one that the flow
# put in takes the net at its input, else a new one goes in.
proc scan_hook_port {net bterm} {
    set old [scan_net_of $bterm]
    if {$old ne ""} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && $driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    scan_hook $net $iterm
                    return
                }
            }
        }
    }
    set block [ord::get_db_block]
    regsub -all {[][]} [$bterm getName] _ plain
    $bterm disconnect
    set outer [odb::dbNet_create $block "${plain}_port"]
    $bterm connect $outer
    scan_buffer "${plain}_buffer" [scan_port_master OUTPUT] $net $outer $bterm
    if {$old ne ""} {
        scan_prune $old
    }
}

# A net without loads goes, and so does a tie cell or buffer that drove it
proc scan_prune {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF|HB)} $master]} {
            return
        }
        set upstream ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set upstream [scan_net_of $iterm]
            }
        }
        odb::dbInst_destroy $driver
        if {$upstream ne ""} {
            scan_prune $upstream
        }
    }
    odb::dbNet_destroy $net
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [scan_net_of $bterm]
    if {$net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_pin_y {term} {
    set box [$term getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock of each register, by name; the timer's names lack the database's
# escapes before brackets.
proc scan_clock_of {inst} {
    upvar 1 register_clock register_clock
    if {$inst eq ""} {
        return ""
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $register_clock $name]} {
        return [dict get $register_clock $name]
    }
    return ""
}

# The first cell behind a pin that is neither buffer nor inverter
proc scan_source {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [scan_net_of $iterm]
        if {$net eq ""} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set iterm $pin
            }
        }
    }
    return ""
}

set register_clock [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set register_clock [get_full_name $cell] [get_name $clock]
    }
}

set scan_cells {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_cells $inst
    } elseif {[regexp {^DFFHQNx[123]_ASAP7_75t_} $master]} {
        lappend plain_flops $inst
    }
}

# -----------------------------------------------------------------------------
# Swap, after the floorplan
# -----------------------------------------------------------------------------

if {![llength $scan_cells]} {
    set enable [scan_port_net scan_en]
    set swapped 0
    set kept 0
    foreach inst $plain_flops {
        set name  [$inst getName]
        set clock [scan_clock_of $inst]

        # A synchronizer's first stage, fed by another clock's register
        # through nothing but buffers and inverters, stays a plain flop so
        # that no chain ends there.
        if {$clock eq ""} {
            continue
        }
        set source [scan_clock_of [scan_source [$inst findITerm D]]]
        if {$source ne "" && $source ne $clock} {
            incr kept
            continue
        }

        regexp {^DFFHQN(x[123]_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> suffix
        set master [$db findMaster SDFH$suffix]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [scan_net_of [$inst findITerm $pin]]
        }
        odb::dbInst_destroy $inst
        set cell [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne ""} {
                [$cell findITerm $pin] connect $net
            }
        }
        [$cell findITerm SE] connect $enable
        incr swapped
    }
    set other [expr {[llength [all_registers -edge_triggered -cells]] - $swapped - $kept}]

    # Swapped flops are new instances, so exceptions that named the old ones'
    # pins are read again to bind to them.
    if {$swapped > 0} {
        read_sdc $::env(RESULTS_DIR)/1_synth.sdc
        utl::info FLW 904 "Constraints read again for $swapped swapped flops."
    }
    utl::info FLW 901 "Scan swap: $swapped flops to scan flops, $kept synchronizer stages and $other other registers left plain."
    return
}

# -----------------------------------------------------------------------------
# Stitch, once placed
# -----------------------------------------------------------------------------

if {![[lindex $scan_cells 0] isPlaced]} {
    return
}
set open 0
foreach cell $scan_cells {
    if {[scan_net_of [$cell findITerm SI]] eq ""} {
        incr open
    }
}
if {!$open} {
    return
}

# Orders cells in PASSES strips from the bottom, each strip run from west to
# east and back in turn; an odd count ends at the east.
proc scan_serpentine {cells passes} {
    set ranked [lsort -integer -index 1 [lmap cell $cells {
        list $cell [lindex [$cell getLocation] 1] [lindex [$cell getLocation] 0]
    }]]
    set count [llength $ranked]
    set order {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set first [expr {$pass * $count / $passes}]
        set last  [expr {($pass + 1) * $count / $passes - 1}]
        set strip [lsort -integer -index 2 [lrange $ranked $first $last]]
        if {$pass % 2} {
            set strip [lreverse $strip]
        }
        lappend order {*}[lmap entry $strip { lindex $entry 0 }]
    }
    return $order
}

# Threads a chain from a source net through the cells and returns the net of
# the last output.
proc scan_thread {net cells} {
    foreach cell $cells {
        scan_hook $net [$cell findITerm SI]
        set net [scan_net_of [$cell findITerm QN]]
        if {$net eq ""} {
            set net [odb::dbNet_create [ord::get_db_block] "scan_[$cell getName]_qn"]
            [$cell findITerm QN] connect $net
        }
    }
    return $net
}

set chains $::env(SCAN_CHAINS)
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend tiles $inst
    }
}
set tiles [lsort -integer -index 1 [lmap tile $tiles { list $tile [lindex [$tile getLocation] 0] }]]
set tiles [lmap entry $tiles { lindex $entry 0 }]

set main_cells {}
set config_cells {}
foreach cell $scan_cells {
    if {[scan_clock_of $cell] eq "clk"} {
        lappend main_cells $cell
    } else {
        lappend config_cells $cell
    }
}

# Eight bands from the bottom, matched to the inputs by height
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend inputs [list $index [scan_pin_y $bterm]]
    }
}
set inputs [lsort -integer -index 1 $inputs]
set ranked [lsort -integer -index 1 [lmap cell $main_cells { list $cell [lindex [$cell getLocation] 1] }]]
set count [llength $ranked]
set core [[$block getCoreArea] dy]
set band_height [expr {$core / $chains}]
set passes [expr {max(1, 2 * int(($band_height / [$block getDbUnitsPerMicron] / 4.0 - 1) / 2) + 1)}]

for {set band 0} {$band < $chains} {incr band} {
    set index [lindex $inputs $band 0]
    set first [expr {$band * $count / $chains}]
    set last  [expr {($band + 1) * $count / $chains - 1}]
    set cells [lmap entry [lrange $ranked $first $last] { lindex $entry 0 }]
    set net [scan_thread [scan_input_net "scan_in\[$index\]"] [scan_serpentine $cells $passes]]
    foreach tile $tiles {
        scan_hook $net [$tile findITerm "scan_in\[$index\]"]
        set net [scan_net_of [$tile findITerm "scan_out\[$index\]"]]
        if {$net eq ""} {
            set net [odb::dbNet_create $block "scan_[$tile getName]_out_$index"]
            [$tile findITerm "scan_out\[$index\]"] connect $net
        }
    }
    scan_hook_port $net [$block findBTerm "scan_out\[$index\]"]
    utl::info FLW 902 "Scan chain $index: [llength $cells] flops and [llength $tiles] tiles."
}

# Configuration chain, out and back to the west edge
if {[llength $config_cells]} {
    set order [scan_serpentine $config_cells 2]
    if {[scan_pin_y [$block findBTerm scan_cfg_in]] > [scan_pin_y [$block findBTerm scan_cfg_out]]} {
        set order [lreverse $order]
    }
    set net [scan_thread [scan_input_net scan_cfg_in] $order]
    scan_hook_port $net [$block findBTerm scan_cfg_out]
    utl::info FLW 903 "Configuration chain: [llength $config_cells] flops."
}
