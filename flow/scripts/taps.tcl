# =============================================================================
# taps.tcl      Well taps and end caps on every row
# =============================================================================

set tap $::env(TAP_CELL_NAME)

# Taps every 25 um in a checkerboard keep each cell well within 30 um of one
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Short rows between tiles can come out bare, so each row without a tap
# gets one at its west end.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap} {
        dict set tapped [lindex [$inst getLocation] 1],[lindex [$inst getLocation] 0] 1
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    dict for {key value} $tapped {
        lassign [split $key ,] y x
        if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        set inst [odb::dbInst_create $block $master "TAP_ROW_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIXED
        incr added
    }
}
utl::info FLW 930 "Taps added to $added bare rows."
