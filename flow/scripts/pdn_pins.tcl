# =============================================================================
# pdn_pins.tcl      Supply pins only on the grid's pin layers
# =============================================================================

# The rails end on the die edge, and the grid adds them to the supply pins;
# each pin is made again from its boxes on SUPPLY_PIN_LAYERS alone.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set removed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $::env(SUPPLY_PIN_LAYERS)} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                incr removed
            }
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        if {[llength $kept]} {
            set pin [odb::dbBPin_create $bterm]
            foreach shape $kept {
                lassign $shape layer x0 y0 x1 y1
                odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
            }
            $pin setPlacementStatus $status
        }
    }
}
utl::info FLW 940 "Removed $removed supply pin shapes off $::env(SUPPLY_PIN_LAYERS)."
