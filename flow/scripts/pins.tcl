# =============================================================================
# pins.tcl      Signal pins of tile and block on their edges
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set um    [expr {1.0 / $dbu}]

# Side pins sit on the tracks of the pin layer and reach 0.192 um into the die
set layer     $::env(PIN_LAYER)
set heights   [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
set tracks    [llength $heights]
set length    0.192
set thickness [expr {[[$tech findLayer $layer] getWidth] * $um}]

proc pins_side {name x y} {
    upvar layer layer length length thickness thickness um um
    set west [expr {$x == [[[ord::get_db_block] getDieArea] xMin]}]
    set center [expr {$x * $um + ($west ? 0.5 : -0.5) * $length}]
    place_pin -pin_name $name -layer $layer -location [list $center [expr {$y * $um}]] \
        -pin_size [list $length $thickness]
}

proc pins_track_y {track} {
    upvar heights heights
    return [lindex $heights $track]
}

proc pins_nearest {values value} {
    set best 0
    set index 0
    foreach candidate $values {
        if {abs($candidate - $value) < abs([lindex $values $best] - $value)} {
            set best $index
        }
        incr index
    }
    return $best
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend tiles $inst
    }
}

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

# Each westward input has its eastward output of the same name at the same
# height, so tiles in a row join by straight wires. clk alone sits on the
# west edge at mid-height.
if {![llength $tiles]} {
    set partners {
        {^kin_}        kout_
        {^dsout_}      dsin_
        {^scan_in}     scan_out
        {^scan_en$}    scan_en_out
        {^test_mode$}  test_mode_out
    }
    set names [lmap bterm [$block getBTerms] { $bterm getName }]
    set pairs {}
    foreach name [lsort -dictionary $names] {
        foreach {pattern replacement} $partners {
            if {[regexp $pattern $name]} {
                regsub $pattern $name $replacement partner
                if {[lsearch -exact $names $partner] < 0} {
                    utl::error FLW 920 "Pin $name has no partner $partner."
                }
                lappend pairs [list $name $partner]
                break
            }
        }
    }
    set placed [expr {2 * [llength $pairs] + 1}]
    if {$placed != [llength $names]} {
        utl::error FLW 921 "[llength $names] pins, of which only $placed have a place."
    }

    set middle [expr {$tracks / 2}]
    set spacing [expr {$tracks / ([llength $pairs] + 2)}]
    pins_side clk [$die xMin] [pins_track_y $middle]
    set below [expr {[llength $pairs] / 2}]
    set i 0
    foreach pair $pairs {
        set offset [expr {$i < $below ? $i - $below : $i - $below + 1}]
        set y [pins_track_y [expr {$middle + $offset * $spacing}]]
        pins_side [lindex $pair 0] [$die xMin] $y
        pins_side [lindex $pair 1] [$die xMax] $y
        incr i
    }
    utl::info FLW 922 "[llength $pairs] pin pairs, [expr {$spacing * 0.048}] um apart."
    return
}

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

set sides {
    north {^clk$}
    east  {^key_out_ ^scan_out}
}
proc pins_side_of {name} {
    upvar sides sides
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                return $side
            }
        }
    }
    return west
}

# East outputs line up with the tile pins that drive them
set west_names {}
set east_loose {}
set east_taken {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch [pins_side_of $name] {
        west {
            lappend west_names $name
        }
        east {
            set y ""
            set net [$bterm getNet]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                        set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
                    }
                }
            }
            if {$y eq ""} {
                lappend east_loose $name
            } else {
                set track [pins_nearest $heights $y]
                pins_side $name [$die xMax] [pins_track_y $track]
                lappend east_taken $track
            }
        }
    }
}

# Other east pins take free tracks from the top down
set track [expr {$tracks - 2}]
foreach name [lsort -dictionary $east_loose] {
    while {[lsearch -exact $east_taken $track] >= 0 || [lsearch -exact $east_taken [expr {$track + 1}]] >= 0} {
        incr track -1
    }
    pins_side $name [$die xMax] [pins_track_y $track]
    lappend east_taken $track
    incr track -2
}

# West pins spread over the edge in name order
set spacing [expr {$tracks / ([llength $west_names] + 1)}]
set track $spacing
foreach name [lsort -dictionary $west_names] {
    pins_side $name [$die xMin] [pins_track_y $track]
    incr track $spacing
}

# clk enters from the north above the channel between tiles 5 and 6
set row [lsort -integer -index 1 [lmap tile $tiles { list $tile [[$tile getBBox] xMin] }]]
set left  [[[lindex $row 5 0] getBBox] xMax]
set right [[[lindex $row 6 0] getBBox] xMin]
set clock_layer $::env(CLOCK_PIN_LAYER)
set columns [[$block findTrackGrid [$tech findLayer $clock_layer]] getGridX]
set x [lindex $columns [pins_nearest $columns [expr {($left + $right) / 2}]]]
set width [expr {[[$tech findLayer $clock_layer] getWidth] * $um}]
place_pin -pin_name clk -layer $clock_layer -location [list [expr {$x * $um}] [expr {[$die yMax] * $um - 0.5 * $length}]] \
    -pin_size [list $width $length]
utl::info FLW 923 "[llength $west_names] west pins, [expr {[llength $east_taken]}] east pins, clk at [expr {$x * $um}] um."
