# =============================================================================
# check_floorplan.tcl      Placed layout against floorplan and scan targets
# =============================================================================

# Runs in openroad: openroad -exit scripts/check_floorplan.tcl, with
#   CHECK_LEVEL   tile or block
#   CHECK_DEF     the placed DEF
#   CHECK_LEFS    technology, cell and tile LEFs
#   CHECK_CONFIG  the level's flow/*/config.mk
# and for the block CHECK_INTERFACE, the interface document.

set level   $::env(CHECK_LEVEL)
set passed  0
set failed  0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Targets
set target_utilization 68.0
set utilization_tolerance 3.0
set tile_height_um 105.0
set tile_height_tolerance 1.5
set channel_limit_um 10.0
set block_aspect_min 5.7
set block_aspect_max 6.3
set chain_count 8
set tile_count 12

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The last plain assignment of each variable in the level's config.mk
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel

proc setting {name} {
    global settings
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return ""
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------

set tiles {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend tiles $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}
set tiles [lmap entry [lsort -integer -index 1 [lmap tile $tiles { list $tile [[$tile getBBox] xMin] }]] { lindex $entry 0 }]

proc box_area {box} {
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc inside {box x y} {
    expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set keepouts [lmap blockage [$block getBlockages] { $blockage getBBox }]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(0.270 * $dbu)}]
verdict [expr {[$die dx] % $grid_x == 0 && [$core xMin] % $grid_x == 0}] outline_grid_x \
    "die width [um [$die dx]] um, core x [um [$core xMin]] um, on the 0.432 um grid"
verdict [expr {[$die dy] % $grid_y == 0 && [$core dy] % $grid_y == 0}] outline_grid_y \
    "die height [um [$die dy]] um, core height [um [$core dy]] um, on the 0.27 um rows"

# Utilization counts cells and taps over the area open to them: the core
# less tiles and keep-outs.
set free [box_area $core]
foreach tile $tiles {
    set free [expr {$free - [box_area [$tile getBBox]]}]
}
foreach box $keepouts {
    set free [expr {$free - [box_area $box]}]
}
set used 0.0
foreach inst [concat $cells $taps] {
    lassign [center $inst] x y
    set shut 0
    foreach box $keepouts {
        if {[inside $box $x $y]} {
            set shut 1
        }
    }
    if {!$shut} {
        set used [expr {$used + [box_area [$inst getBBox]]}]
    }
}
set utilization [expr {100.0 * $used / $free}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    "[format %.1f $utilization]% of [format %.0f [expr {$free / $dbu / $dbu}]] um2, target $target_utilization +- $utilization_tolerance"

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Only taps and clock-tree cells may stand in a keep-out, and in the east
# strip also the port buffers and the gates that serve an east port, up to
# three cells ahead of its buffer: repair puts a buffer ahead of the two
# gates of key_out_valid (run 033).
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc serves_port {inst depth} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        if {$depth > 0} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [serves_port [$load getInst] [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set strip_edge [expr {[$core xMax] - round(1.0 * $dbu)}]
set intruders {}
foreach inst $cells {
    foreach box $keepouts {
        if {[overlap $box [$inst getBBox]] && ![on_clock_net $inst] && !([$box xMax] >= $strip_edge && [serves_port $inst 3])} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict [expr {![llength $intruders]}] keepouts \
    "[llength $keepouts] keep-outs, [llength $intruders] cells inside[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return ""
}

proc pin_side {bterm} {
    global die
    set box [pin_box $bterm]
    if {$box eq ""} {
        return none
    }
    if {[$box xMin] == [$die xMin]} {
        return west
    }
    if {[$box xMax] == [$die xMax]} {
        return east
    }
    if {[$box yMax] == [$die yMax]} {
        return north
    }
    if {[$box yMin] == [$die yMin]} {
        return south
    }
    return inside
}

proc pin_y {bterm} {
    set box [pin_box $bterm]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set signals [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue } else { $bterm getName }
}] {^$}]

if {$level eq "tile"} {
    set layer [setting PIN_LAYER]
    set wrong {}
    foreach name $signals {
        set bterm [$block findBTerm $name]
        set box [pin_box $bterm]
        if {$box eq "" || [[$box getTechLayer] getName] ne "M4" || [pin_side $bterm] ni {west east}} {
            lappend wrong $name
        }
    }
    verdict [expr {![llength $wrong] && $layer eq "M4"}] pins_m4_sides \
        "[llength $signals] signal pins, [llength $wrong] off M4 or off the west and east edges[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"

    set partners {^kin_ kout_ ^dsout_ dsin_ ^scan_in scan_out ^scan_en$ scan_en_out ^test_mode$ test_mode_out}
    set pairs 0
    set unmatched {}
    foreach name $signals {
        foreach {pattern replacement} $partners {
            if {[regexp $pattern $name]} {
                regsub $pattern $name $replacement partner
                set west [$block findBTerm $name]
                set east [$block findBTerm $partner]
                if {$east eq "NULL" || [pin_side $west] ne "west" || [pin_side $east] ne "east" || [pin_y $west] != [pin_y $east]} {
                    lappend unmatched $name
                }
                incr pairs
                break
            }
        }
    }
    verdict [expr {![llength $unmatched] && 2 * $pairs + 1 == [llength $signals]}] pins_pairs \
        "$pairs west pins with the east partner at the same height, [llength $unmatched] apart[expr {[llength $unmatched] ? ", such as [lindex $unmatched 0]" : ""}]"

    set clock [$block findBTerm clk]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    verdict [expr {[pin_side $clock] eq "west" && abs([pin_y $clock] - $middle) <= round(0.5 * $dbu)}] pins_clock \
        "clk on the [pin_side $clock] edge at [um [pin_y $clock]] um, mid-height [um $middle] um"
} else {
    # Sides as the interface document's port table gives them
    set sides [dict create]
    set channel [open $::env(CHECK_INTERFACE)]
    set inside_table 0
    foreach line [split [read $channel] "\n"] {
        if {[string match "2 Block ports*" $line]} {
            set inside_table 1
        } elseif {[string match "3 *" $line]} {
            set inside_table 0
        }
        if {$inside_table && [regexp {^([a-z_]+)\s+(in|out)\s+\d+\s+\S+\s+(North|West|East|South)\M} $line -> port direction side]} {
            dict set sides $port [string tolower $side]
        }
    }
    close $channel

    set wrong {}
    foreach name $signals {
        regsub {\[\d+\]$} $name {} port
        if {![dict exists $sides $port] || [dict get $sides $port] ne [pin_side [$block findBTerm $name]]} {
            lappend wrong "$name ([pin_side [$block findBTerm $name]])"
        }
    }
    verdict [expr {[dict size $sides] > 0 && ![llength $wrong]}] pins_sides \
        "[llength $signals] signal pins against [dict size $sides] ports of the interface, [llength $wrong] on another side[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"

    set clock [$block findBTerm clk]
    set box [pin_box $clock]
    set ok 0
    if {[llength $tiles] == $tile_count} {
        set left  [[[lindex $tiles 5] getBBox] xMax]
        set right [[[lindex $tiles 6] getBBox] xMin]
        set ok [expr {[pin_side $clock] eq "north" && [$box xMin] >= $left && [$box xMax] <= $right}]
    }
    verdict $ok pins_clock "clk on the [pin_side $clock] edge at x [um [$box xMin]] um"
}

# -----------------------------------------------------------------------------
# Tile row
# -----------------------------------------------------------------------------

if {$level eq "block"} {
    set row_ok [expr {[llength $tiles] == $tile_count}]
    set widest 0
    set previous ""
    foreach tile $tiles {
        if {[$tile getOrient] ne "R0" || [lindex [$tile getLocation] 1] != [lindex [[lindex $tiles 0] getLocation] 1]} {
            set row_ok 0
        }
        if {$previous ne ""} {
            set gap [expr {[[$tile getBBox] xMin] - [[$previous getBBox] xMax]}]
            set widest [expr {max($widest, $gap)}]
            if {$gap <= 0} {
                set row_ok 0
            }
        }
        set previous $tile
    }
    verdict [expr {$row_ok && $widest <= round($channel_limit_um * $dbu)}] tile_row \
        "[llength $tiles] tiles in R0 in one row, widest channel [um $widest] um, limit $channel_limit_um um"
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict [expr {$aspect >= $block_aspect_min && $aspect <= $block_aspect_max}] outline_aspect \
        "[um [$die dx]] x [um [$die dy]] um, [format %.2f $aspect]:1, goal $block_aspect_min to $block_aspect_max"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

proc supply_layers {} {
    set layers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    return [lsort -unique $layers]
}

proc top_level {layers} {
    tcl::mathfunc::max 0 {*}[lmap layer $layers { layer_level $layer }]
}

set pin_levels [lmap name $signals {
    set box [pin_box [$block findBTerm $name]]
    if {$box eq ""} { continue } else { [$box getTechLayer] getRoutingLevel }
}]
set top_pin [tcl::mathfunc::max 0 {*}$pin_levels]
set supplies [supply_layers]
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_pins [lsort -unique $supply_pins]

if {$level eq "tile"} {
    set ok [expr {[setting MAX_ROUTING_LAYER] eq "M5" && [layer_level [setting MIN_ROUTING_LAYER]] >= 1 \
                  && $top_pin <= 5 && [top_level $supplies] == 5 && "M1" in $supplies && "M2" in $supplies \
                  && $supply_pins eq {M5}}]
    verdict $ok routing_layers \
        "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], pins up to M$top_pin, supply wires on $supplies, supply pins on $supply_pins"
} else {
    set ok [expr {[setting MAX_ROUTING_LAYER] eq "M7" && $top_pin <= 7 && "M8" in $supplies \
                  && "M9" in $supplies && [llength $supply_pins] && [lsearch -regexp -not $supply_pins {^M[89]$}] < 0}]
    verdict $ok routing_layers \
        "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], pins up to M$top_pin, supply wires on $supplies, supply pins on $supply_pins"

    # Each tile's M5 straps take vias from the M8 straps above
    set fed 0
    foreach tile $tiles {
        set box [$tile getBBox]
        set vias 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach wire [$net getSWires] {
                foreach shape [$wire getWires] {
                    if {[$shape isVia] && [overlap $box $shape]} {
                        # Stacks split into single cuts use the technology's vias
                        set via [$shape getBlockVia]
                        if {$via eq "NULL"} {
                            set via [$shape getTechVia]
                        }
                        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M5"} {
                            incr vias
                        }
                    }
                }
            }
        }
        if {$vias} {
            incr fed
        }
    }
    verdict [expr {$fed == [llength $tiles] && $fed > 0}] tile_supply "$fed of [llength $tiles] tiles reached from M8 through vias on their M5 straps"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Follows a chain from an input port through scan inputs and tile segments
# to an output port, across the buffers that repair put on the way; returns
# the cells and tiles passed and the port at the end.
proc chain_step {net} {
    global chain_nets
    set front [list $net]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set buffers {}
        foreach net $front {
            dict set chain_nets [$net getName] 1
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                if {$pin eq "SI"} {
                    return [list $inst [[$inst findITerm QN] getNet]]
                }
                if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    return [list $inst [[$inst findITerm "scan_out\[$index\]"] getNet]]
                }
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend buffers [$out getNet]
                        }
                    }
                }
            }
            set ports [lsearch -inline -regexp [lmap bterm [$net getBTerms] { $bterm getName }] {^scan_.*out}]
            if {$ports ne ""} {
                return [list "" $ports]
            }
        }
        set front $buffers
    }
    return [list "" ""]
}

proc trace_chain {start} {
    set net [[[ord::get_db_block] findBTerm $start] getNet]
    set path {}
    for {set hop 0} {$hop < 100000} {incr hop} {
        lassign [chain_step $net] inst next
        if {$inst eq ""} {
            return [list $path $next]
        }
        lappend path $inst
        set net $next
    }
    return [list $path ""]
}

set chain_nets [dict create]
set scan_total 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
set chained 0
set chain_ok 1
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain "scan_in\[$index\]"] path end
    set flops [lsearch -all -inline -not -regexp [lmap inst $path { [$inst getMaster] getName }] {^attn_tile$}]
    set passed_tiles [expr {[llength $path] - [llength $flops]}]
    incr chained [llength $flops]
    lappend lengths [llength $flops]
    if {$end ne "scan_out\[$index\]" || [llength $flops] == 0 || $passed_tiles != [llength $tiles]} {
        set chain_ok 0
    }
    if {$level eq "tile" && [llength $path]} {
        if {[lindex [center [lindex $path 0]] 0] >= [lindex [center [lindex $path end]] 0]} {
            set chain_ok 0
        }
    }
}
set detail "$chain_count chains of [join $lengths /] flops through [llength $tiles] tiles"
if {$level eq "block"} {
    lassign [trace_chain scan_cfg_in] path end
    set config [llength $path]
    incr chained $config
    if {$end ne "scan_cfg_out" || $config == 0} {
        set chain_ok 0
    }
    append detail ", configuration chain of $config flops"
}
verdict [expr {$chain_ok && $chained == $scan_total}] scan_chains "$detail, $chained of $scan_total scan flops chained"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spares count as cells in utilization and keep-outs above. Every group must
# be whole and off the chains, and every logic cell outside the keep-outs
# within one grid pitch of a group's centre.
set spare_kinds [lsort {tie inv1 inv2 nand2 nand3 nor2 aoi21 oai21 buf flop}]
set groups [dict create]
set spares {}
set logic {}
foreach inst $cells {
    if {[regexp {^spare_(g\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
        dict lappend groups $group $kind [center $inst]
        lappend spares $inst
    } elseif {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend logic $inst
    }
}

set broken {}
set centres {}
dict for {group members} $groups {
    set kinds [lsort [dict keys $members]]
    if {$kinds ne $spare_kinds || [llength $members] != 2 * [llength $spare_kinds]} {
        lappend broken $group
    }
    set x 0.0
    set y 0.0
    foreach {kind point} $members {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [expr {[llength $members] / 2}]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
}

set chained_spares {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $chain_nets [$net getName]]} {
            lappend chained_spares [$inst getName]
            break
        }
    }
}

# A spare flop takes its clock from the tree, never from a tie or nothing
set unclocked {}
foreach inst $spares {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
    }
    if {$net eq "NULL" || $tied} {
        lappend unclocked [$inst getName]
    }
}

set pitch [setting SPARE_PITCH]
set farthest 0.0
set far_cell ""
if {[llength $centres]} {
    foreach inst $logic {
        lassign [center $inst] x y
        set shut 0
        foreach box $keepouts {
            if {[inside $box $x $y]} {
                set shut 1
            }
        }
        if {$shut} {
            continue
        }
        set nearest ""
        foreach point $centres {
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_cell [$inst getName]
        }
    }
}
set farthest [expr {$farthest / $dbu}]
set spares_ok [expr {$pitch ne "" && [dict size $groups] > 0 && ![llength $broken] && ![llength $chained_spares] \
                     && ![llength $unclocked] && $farthest <= $pitch}]
verdict $spares_ok spares \
    "[dict size $groups] groups, [llength $spares] spare cells, [llength $broken] incomplete,\
 [llength $chained_spares] on a scan chain[expr {[llength $chained_spares] ? " ([lindex $chained_spares 0])" : ""}],\
 [llength $unclocked] flops without a clock[expr {[llength $unclocked] ? " ([lindex $unclocked 0])" : ""}],\
 farthest logic cell [format %.2f $farthest] um from a group ($far_cell), limit [expr {$pitch eq "" ? "unset" : "$pitch um"}]"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
