# =============================================================================
# grad_cts.tcl      Block clock balance and repair after the tree
# =============================================================================

# Port delays count from the register nearest the mean clock arrival, which
# the constraints find only once the tree is built. SDC_FILE is unset here.
set ::clock_tree_built 1
read_sdc $::env(GRAD_SDC_FILE)
estimate_parasitics -placement
source $::env(FLOW_TCL)/grad_clock.tcl

set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend tiles [list [lindex [$inst getLocation] 0] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
set tile_pins [lmap tile $tiles { get_pins "[string map {\\ {}} [$tile getName]]/clk" }]

# -----------------------------------------------------------------------------
# Tile pins
# -----------------------------------------------------------------------------

# The trunk is trimmed a cell size a round: the group buffer of an early
# group of tiles gets smaller, and the leaf of a late tile in a group gets
# larger. The tile pins' own load binds the leaves' slew, so they are
# never made smaller. A larger leaf loads its group buffer and a smaller
# group buffer slows its leaves' input slew, so a round that does not
# narrow the spread of the tile pins' arrivals is undone and ends the
# trim.
set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}


proc grad_resize {cell step} {
    upvar sizes sizes
    regexp {^(BUF[^_]+)_(.*)$} [get_property $cell ref_name] -> size suffix
    set index [expr {[lsearch -exact $sizes $size] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} {
        return 0
    }
    unset_dont_touch $cell
    replace_cell $cell [lindex $sizes $index]_$suffix
    set_dont_touch $cell
    return 1
}

proc grad_spread {pins} {
    set arrivals [grad_pin_arrivals $pins]
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

set spread [grad_spread $tile_pins]
for {set round 0} {$round < 8} {incr round} {
    set groups [dict create]
    foreach pin $tile_pins arrival [grad_pin_arrivals $tile_pins] {
        set leaf [grad_driver $pin]
        set group [get_full_name [grad_driver [get_pins -of_objects $leaf -filter "direction == input"]]]
        dict lappend groups $group [list $leaf $arrival]
    }
    set means [dict map {group members} $groups { grad_mean [lmap member $members { lindex $member 1 }] }]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set changes {}
    dict for {group members} $groups {
        if {$latest - [dict get $means $group] > 4.0 && [grad_resize [get_cells $group] -1]} {
            lappend changes [list [get_cells $group] 1]
        }
        set earliest [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
        foreach member $members {
            if {[lindex $member 1] - $earliest > 4.0 && [grad_resize [lindex $member 0] 1]} {
                lappend changes [list [lindex $member 0] -1]
            }
        }
    }
    estimate_parasitics -placement
    if {![llength $changes]} {
        break
    }
    set now [grad_spread $tile_pins]
    if {$now >= $spread} {
        foreach change $changes {
            grad_resize {*}$change
        }
        estimate_parasitics -placement
        utl::info FLW 965 "Trim round $round undone: spread [format %.1f $now] ps against [format %.1f $spread] ps."
        break
    }
    set spread $now
}
set arrivals [grad_pin_arrivals $tile_pins]
set pin_mean [grad_mean $arrivals]
utl::info FLW 960 "Tile clock pins: [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps, skew [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]] ps."

# -----------------------------------------------------------------------------
# Top registers
# -----------------------------------------------------------------------------

# The tile's own insertion comes from its view's clock tree arcs, midway
# between the earliest and the latest register, at the slew of the tile
# pins. A placed view has them at 0, and the top is then balanced to the
# tile pins as that view times them; only a view without the arcs takes
# the tile's target.
set channel [open [lindex $::env(TILE_VIEW_LIB) 0]]
set text [read $channel]
close $channel
set slew [grad_mean [lmap pin $tile_pins { get_property $pin slew_max_rise }]]
set bounds {}
foreach kind {min max} {
    set value [grad_view_latency $text $kind $slew]
    if {$value ne ""} {
        lappend bounds $value
    }
}
if {[llength $bounds] == 2} {
    set insertion [grad_mean $bounds]
    if {$insertion <= 0.0} {
        utl::warn FLW 961 "The tile's view has no clock insertion, as a placed view."
    }
} else {
    set insertion $::env(TILE_INSERTION)
    utl::warn FLW 961 "The tile's view has no clock tree arcs; its target of $insertion ps stands in."
}
utl::info FLW 964 "Tile insertion from its view at [format %.1f $slew] ps of slew: [join [lmap value $bounds { format %.1f $value }] { to }] ps."
set target [expr {$pin_mean + $insertion}]

# Each head of the top's branch takes delay buffers until the mean arrival
# of its registers comes within half a buffer of the tiles' registers.
set delay_cell BUFx4f_ASAP7_75t_L
set added 0
foreach head [$block getInsts] {
    if {![string match htree_top_free* [$head getName]] && ![string match htree_top_gate* [$head getName]]} {
        continue
    }
    set net [[$head findITerm Y] getNet]
    set sinks [grad_sinks $net]
    set step 20.0
    for {set count 0} {$count < 40} {incr count} {
        set mean [grad_mean [grad_pin_arrivals $sinks]]
        if {$target - $mean < $step / 2} {
            break
        }
        set before $mean
        set net [get_nets [string map {\\ {}} [[[$head findITerm Y] getNet] getName]]]
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins -of_objects $net -filter "direction == input"] \
            -buffer_name htree_delay -net_name htree_delay
        estimate_parasitics -placement
        set step [expr {max(5.0, [grad_mean [grad_pin_arrivals $sinks]] - $before)}]
        incr added
    }
    set arrivals [grad_pin_arrivals $sinks]
    utl::info FLW 962 "[$head getName]: [llength $sinks] registers, mean [format %.1f [grad_mean $arrivals]] ps, [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps."
}

set top_pins {}
foreach head [$block getInsts] {
    if {[string match htree_top_free* [$head getName]] || [string match htree_top_gate* [$head getName]]} {
        lappend top_pins {*}[grad_sinks [[$head findITerm Y] getNet]]
    }
}
set top [grad_pin_arrivals $top_pins]
set tile_max [expr {[tcl::mathfunc::max {*}[grad_pin_arrivals $tile_pins]] + [lindex [concat $insertion $bounds] end]}]
utl::info FLW 963 "Balance: tile insertion [format %.1f $insertion] ps, target [format %.1f $target] ps, top mean [format %.1f [grad_mean $top]] ps over [llength $top] registers, [format %.1f [tcl::mathfunc::min {*}$top]] to [format %.1f [tcl::mathfunc::max {*}$top]] ps, $added delay buffers; root to the latest flop [format %.1f [expr {max($tile_max, [tcl::mathfunc::max {*}$top])}]] ps."

detailed_placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Port budgets again, now from the balanced tree; setup at the slow corner
# and hold at the fast one.
read_sdc $::env(GRAD_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_latency
report_worst_slack -max
report_worst_slack -min
