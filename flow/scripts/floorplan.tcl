# =============================================================================
# floorplan.tcl      Outline checks, tile row and keep-outs
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Outline grid
# Widths and x coordinates stay on the 0.432 um grid of site and M5 pitch,
# heights on the 0.27 um rows, so that tiles abut the top's tracks.
set grid_x [expr {round(0.432 * $dbu)}]
set grid_y [expr {round(0.270 * $dbu)}]
foreach {name value step} [list \
        "die width"  [$die dx]      $grid_x \
        "die height" [$die dy]      $grid_y \
        "core x"     [$core xMin]   $grid_x \
        "core width" [$core dx]     $grid_x \
        "core height" [$core dy]    $grid_y] {
    if {$value % $step} {
        utl::error FLW 910 "The $name of [expr {double($value) / $dbu}] um is off its grid of [expr {double($step) / $dbu}] um."
    }
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend tiles $inst
    }
}
if {![llength $tiles]} {
    return
}

# -----------------------------------------------------------------------------
# Tile row
# -----------------------------------------------------------------------------

# The row follows the key stream: each tile's outputs on the east edge of
# its master lead to the next tile, and the first tile is the one that no
# other tile feeds that way.
proc floorplan_next_tile {tile tiles} {
    set width [[$tile getMaster] getWidth]
    foreach iterm [$tile getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[[$iterm getMTerm] getBBox] xMax] != $width} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {$other ne $tile && [lsearch -exact $tiles $other] >= 0} {
                return $other
            }
        }
    }
    return ""
}

set followers {}
foreach tile $tiles {
    lappend followers [floorplan_next_tile $tile $tiles]
}
set row {}
foreach tile $tiles {
    if {[lsearch -exact $followers $tile] < 0} {
        set row [list $tile]
    }
}
while {[llength $row] < [llength $tiles]} {
    set next [floorplan_next_tile [lindex $row end] $tiles]
    if {$next eq "" || [lsearch -exact $row $next] >= 0} {
        utl::error FLW 911 "The tiles do not form one chain from [[lindex $row 0] getName]."
    }
    lappend row $next
}

set master  [[lindex $row 0] getMaster]
set channel [expr {round($::env(TILE_CHANNEL) * $dbu)}]
set west    [expr {round($::env(TOP_WEST_WIDTH) * $dbu)}]
set x [expr {[$core xMin] + $west}]
foreach tile $row {
    $tile setOrient R0
    $tile setLocation $x [$core yMin]
    $tile setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] + $channel}]
}
set row_end [expr {$x - $channel}]
utl::info FLW 912 "Placed [llength $row] tiles from [[lindex $row 0] getName] to [[lindex $row end] getName]."

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# The channels are left to the clock tree and the east strip to the port
# buffers: soft blockages keep the placer's logic out of both.
set um [expr {1.0 / $dbu}]
for {set i 1} {$i < [llength $row]} {incr i} {
    set left  [expr {[[[lindex $row [expr {$i - 1}]] getBBox] xMax] * $um}]
    set right [expr {[[[lindex $row $i] getBBox] xMin] * $um}]
    create_blockage -region [list $left [expr {[$core yMin] * $um}] $right [expr {[$core yMax] * $um}]] -soft
}
create_blockage -soft -region [list [expr {$row_end * $um}] [expr {[$core yMin] * $um}] \
                                    [expr {[$core xMax] * $um}] [expr {[$core yMax] * $um}]]
