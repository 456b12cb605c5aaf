# =============================================================================
# htree.tcl      Clock trunk of the block over the tile row
# =============================================================================

set block [ord::get_db_block]
set port  [$block findBTerm clk]
set ::htree_nets  [list [$port getNet]]
set ::htree_cells {}

proc htree_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc htree_pin {iterm} {
    get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc htree_input {inst} {
    get_pins -of_objects $inst -filter "direction == input"
}

proc htree_output_net {inst} {
    get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

# Inserts a buffer ahead of the loads and returns it. Trunk cells and the
# nets they drive are kept from resizing and buffering, except the nets of
# the top's heads, which the tree builder and the balance extend.
proc htree_buffer {cell loads x y name {keep 1}} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                  -buffer_name $name -net_name $name]
    lappend ::htree_cells $inst
    if {$keep} {
        lappend ::htree_nets [htree_output_net $inst]
    }
    return $inst
}

# -----------------------------------------------------------------------------
# Sinks and channels
# -----------------------------------------------------------------------------

set tiles {}
set top_sinks {}
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lappend tiles [list [[[$iterm getInst] getBBox] xMin] $iterm]
    } else {
        lappend top_sinks $iterm
    }
}
set ::htree_tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
set tiles $::htree_tiles
set count [llength $tiles]
if {$count < 2} {
    utl::error FLW 950 "The clock reaches $count tiles, too few for a trunk."
}

# Channel k lies west of tile k; for tile 0 that is the east edge of the
# top's region, as wide as the channel east of it.
set channel_x {}
for {set k 0} {$k < $count} {incr k} {
    set inst [[lindex $tiles $k] getInst]
    if {$k == 0} {
        set next [[[lindex $tiles 1] getInst] getBBox]
        set gap [expr {[$next xMin] - [[$inst getBBox] xMax]}]
    } else {
        set gap [expr {[[$inst getBBox] xMin] - [[[[lindex $tiles [expr {$k - 1}]] getInst] getBBox] xMax]}]
    }
    lappend channel_x [htree_um [expr {[[$inst getBBox] xMin] - $gap / 2}]]
}
set pin_box [[lindex $tiles 0] getBBox]
set middle [htree_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set ::htree_channel_x $channel_x
set ::htree_middle $middle

# The root sits in the channel under the clock pin
set port_x [htree_um [[$port getBBox] xMin]]
set root_channel 0
for {set k 1} {$k < $count} {incr k} {
    if {abs([lindex $channel_x $k] - $port_x) < abs([lindex $channel_x $root_channel] - $port_x)} {
        set root_channel $k
    }
}

# -----------------------------------------------------------------------------
# Tile trunk
# -----------------------------------------------------------------------------

# Each group of tiles is halved until three or fewer are left, which one
# buffer in the channel nearest their middle drives. Every tile pin then
# has a leaf buffer of its own in the channel beside it, so that a far and a
# near pin of a group differ only by a wire into a small load. Wires run on
# M6 over the tiles and on M7 down the channels.
#
# No trunk wire spans more than one tile pitch, so that the slew at its
# far end stays well inside the constraints' 75 ps on clock paths even
# where a wire of the level above runs beside it: a buffer further from
# its parent is reached through repeaters spread evenly between them, the
# first one nearest the parent. Siblings take as many repeaters as the
# furthest of them needs, so that every path through a level passes the
# same number of cells.
set ::htree_level_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::htree_leaf_cell   BUFx12f_ASAP7_75t_L
set ::htree_repeater_cell BUFx16f_ASAP7_75t_L
set ::htree_span        1

proc htree_group_channel {first last} {
    return [expr {round(($first + $last) / 2.0)}]
}

# Repeaters between a parent and its children: CHILDREN is a list of
# {buffer channel name}. Returns the input that the parent drives for each.
proc htree_reach {children parent} {
    set count 0
    foreach child $children {
        set span [expr {abs([lindex $child 1] - $parent)}]
        set count [expr {max($count, ($span + $::htree_span - 1) / $::htree_span - 1)}]
    }
    set loads {}
    foreach child $children {
        lassign $child buffer channel name
        set load [htree_input $buffer]
        set span [expr {$channel - $parent}]
        set step [expr {$span < 0 ? -1 : 1}]
        for {set k $count} {$k >= 1} {incr k -1} {
            set at [expr {$parent + $step * ((abs($span) * $k) / ($count + 1))}]
            set repeater [htree_buffer $::htree_repeater_cell $load [lindex $::htree_channel_x $at] $::htree_middle \
                              "htree_repeat_${name}_$k"]
            set load [htree_input $repeater]
        }
        lappend loads $load
    }
    return $loads
}

proc htree_group {first last depth channel} {
    set tiles $::htree_tiles
    set channel_x $::htree_channel_x
    set middle $::htree_middle
    set level_cells $::htree_level_cells
    set cell [lindex $level_cells [expr {min($depth, [llength $level_cells] - 1)}]]
    set children {}
    if {$last - $first < 3} {
        for {set k $first} {$k <= $last} {incr k} {
            set leaf [htree_buffer $::htree_leaf_cell [htree_pin [lindex $tiles $k]] [lindex $channel_x $k] $middle "htree_leaf_$k"]
            lappend children [list $leaf $k "leaf_$k"]
        }
        set cell [lindex $level_cells end]
    } else {
        set split [expr {($first + $last + 1) / 2}]
        foreach {low high} [list $first [expr {$split - 1}] $split $last] {
            set at [htree_group_channel $low $high]
            lappend children [list [htree_group $low $high [expr {$depth + 1}] $at] $at "[expr {$depth + 1}]_${low}_$high"]
        }
    }
    htree_buffer $cell [htree_reach $children $channel] [lindex $channel_x $channel] $middle "htree_${depth}_${first}_${last}"
}

set root [htree_group 0 [expr {$count - 1}] 0 $root_channel]
utl::info FLW 951 "Tile trunk: root in channel $root_channel at x [format %.3f [lindex $channel_x $root_channel]] um, [llength $::htree_cells] buffers."

# -----------------------------------------------------------------------------
# Top branch
# -----------------------------------------------------------------------------

# The top's registers run late by a tile's own insertion, so they take a
# branch of their own from the clock pin: a repeater in every channel
# towards the west, as on the tile trunk, then one head for the free
# registers and one ahead of each clock gate, which the tree builder and
# the balance after it extend.
set gates {}
set free {}
set sum_x 0.0
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    set sum_x [expr {$sum_x + [htree_um [lindex [$inst getLocation] 0]]}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $iterm
    } else {
        lappend free $iterm
    }
}
set west_x [expr {$sum_x / max(1, [llength $top_sinks])}]

set repeaters {}
for {set k $root_channel} {$k >= 1} {incr k -$::htree_span} {
    lappend repeaters $k
}
set heads {}
if {[llength $free]} {
    lappend heads [htree_buffer BUFx12f_ASAP7_75t_L [lmap iterm $free { htree_pin $iterm }] \
                       $west_x $middle htree_top_free 0]
}
foreach iterm $gates {
    lappend heads [htree_buffer BUFx12f_ASAP7_75t_L [htree_pin $iterm] $west_x $middle \
                       htree_top_gate 0]
}
set loads [lmap head $heads { htree_input $head }]
set west [htree_buffer BUFx16f_ASAP7_75t_L $loads $west_x $middle htree_top_west]
foreach k [lreverse $repeaters] {
    set west [htree_buffer BUFx16f_ASAP7_75t_L [htree_input $west] [lindex $channel_x $k] $middle "htree_top_$k"]
}

set_dont_touch $::htree_cells
set_dont_touch $::htree_nets

# -----------------------------------------------------------------------------
# Tree builder on the leaf nets
# -----------------------------------------------------------------------------

# Only the nets at the top's registers get a tree: behind the free head,
# behind each clock gate, and the other clocks from their pins.
set leaf_nets {}
foreach head $heads {
    set net [htree_output_net $head]
    set driven [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $driven] == 1 && [string match ICG* [get_property [get_cells -of_objects $driven] ref_name]]} {
        lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driven] -filter "direction == output"]]]
    } else {
        lappend leaf_nets [get_full_name $net]
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] ne "clk"} {
            lappend leaf_nets [get_full_name [get_nets -of_objects $source]]
        }
    }
}

set ::htree_heads [lmap head $heads { get_full_name $head }]
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                         -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
                         -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW)]
utl::info FLW 952 "Top branch: [llength $repeaters] repeaters, [llength $free] free sinks, [llength $gates] clock gates; trees on [join $leaf_nets {, }]."

# Layers of the trunk, where the tools give a hook for them
set ::htree_nets [lmap net $::htree_nets { get_full_name $net }]
if {[info exists ::env(PNR_HTREE_HOOK)]} {
    source $::env(PNR_HTREE_HOOK)
}
