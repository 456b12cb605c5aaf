# =============================================================================
# picture.tcl      Readable picture of a routed tile or block
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set picture $::env(FLOW_PNG)
file delete -force $picture

# Instances by kind
set block [ord::get_db_block]
set tiles {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend tiles $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]] \
                || [string match {ICG*} [$master getName]]} {
            lappend flops $inst
        }
    }
}

# Layer colours of each level
if {[llength $tiles]} {
    set colours {M1 #505050 M2 #707070 M3 #808080 M4 #a0a0a0 M5 #909090 M6 #606060 M7 #606060}
} else {
    set colours {M1 #404040 M2 #383838 M3 #484848 M4 #34486a M5 #584868}
}

# Display settings work only inside the GUI, which runs the script below
# without a window and closes when it returns. Highlight groups are drawn
# in the order of their numbers, so the clock (group 4, red) lies over the
# tiles (group 2, teal) and the cells (group 1, yellow).
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Misc/Highlight selected" visible true
    foreach {layer colour} $colours {
        gui::set_display_controls "Layers/$layer" color $colour
    }

    if {[llength $tiles]} {
        # Block: top's cells, tiles and the clock trunk of htree.tcl, whose
        # buffers and nets all carry the prefix htree_
        set west [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]
        foreach cell $cells {
            if {[[$cell getBBox] xMax] <= $west} {
                gui::highlight_inst [$cell getName] 1
            }
        }
        foreach tile $tiles {
            gui::highlight_inst [$tile getName] 2
        }
        gui::highlight_net [[[$block findBTerm clk] getNet] getName] 4
        if {[select -type Net -name "htree_*" -highlight 4] == 0} {
            utl::error FLW 981 "No trunk nets htree_* in the block."
        }
        select -type Inst -name "htree_*" -highlight 4
        gui::clear_selections
    } else {
        # Tile: flops and clock gates, then the clock tree
        foreach flop $flops {
            gui::highlight_inst [$flop getName] 1
        }
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                gui::highlight_net [$net getName] 4
            }
        }
    }

    save_image -width $::env(FLOW_PNG_WIDTH) $picture
} false

if {![file exists $picture]} {
    utl::error FLW 980 "No picture written to $picture."
}
