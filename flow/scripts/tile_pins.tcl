# =============================================================================
# tile_pins.tcl      Pin order of the tile from its DEF
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Edge and offset along it, from the south-west corner
set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
                set edge south-north
                set offset $x
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
                set offset $y
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set offset $y
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
                set offset $x
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
                set offset $x
            } else {
                set edge inside
                set offset $y
            }
            lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
                [string tolower [$bterm getSigType]] $edge $layer [expr {double($offset) / $dbu}]]
        }
    }
}

set file [open $::env(FLOW_PINS) w]
puts $file "pin,direction,use,edge,layer,offset_um"
foreach row [lsort -index 5 -real [lsort -index 3 $rows]] {
    lassign $row name direction use edge layer offset
    puts $file [format "%s,%s,%s,%s,%s,%.3f" $name $direction $use $edge $layer $offset]
}
close $file
utl::info FLW 950 "[llength $rows] pin shapes written to $::env(FLOW_PINS)."
