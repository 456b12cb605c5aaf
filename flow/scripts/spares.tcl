# =============================================================================
# spares.tcl      Spare cell groups after global placement
# =============================================================================

# Sourced after the scan stitch, so that no spare flop enters a chain. Every
# spare instance is named spare_<group>_<kind>.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# Group contents, drawn left to right
set spare_kinds {
    tie   TIELOx1_ASAP7_75t_R
    inv1  INVx1_ASAP7_75t_R
    inv2  INVx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nand3 NAND3x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    flop  DFFHQNx1_ASAP7_75t_R
}

if {[$block findInst spare_g00_tie] ne "NULL"} {
    utl::info FLW 920 "Spare groups already placed."
    return
}

# -----------------------------------------------------------------------------
# Free row space
# -----------------------------------------------------------------------------

# Macros and placement blockages, soft ones too, are no place for spares
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each row is cut where an obstacle stands over it; runs of rows with the
# same span form one region.
set spans [dict create]
set row_height 0
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle left bottom right top
        if {$top <= [$box yMin] || $bottom >= [$box yMax]} {
            continue
        }
        set cut {}
        foreach piece $pieces {
            lassign $piece low high
            if {$right <= $low || $left >= $high} {
                lappend cut $piece
                continue
            }
            if {$left > $low} {
                lappend cut [list $low $left]
            }
            if {$right < $high} {
                lappend cut [list $right $high]
            }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        dict lappend spans $piece [list [$box yMin] [$row getOrient]]
    }
}

set regions {}
dict for {span rows} $spans {
    set rows [lsort -integer -index 0 $rows]
    set run [list [lindex $rows 0]]
    foreach row [lrange $rows 1 end] {
        if {[lindex $row 0] == [lindex $run end 0] + $row_height} {
            lappend run $row
        } else {
            lappend regions [list $span $run]
            set run [list $row]
        }
    }
    lappend regions [list $span $run]
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Each region gets a grid of about the pitch, centred, with at least one
# point each way; a point goes to the row nearest to it.
set points {}
foreach region $regions {
    lassign $region span rows
    lassign $span low high
    set width  [expr {$high - $low}]
    set height [expr {[llength $rows] * $row_height}]
    set columns [expr {max(1, round(double($width) / $pitch))}]
    set lines   [expr {max(1, round(double($height) / $pitch))}]
    for {set line 0} {$line < $lines} {incr line} {
        set index [expr {min([llength $rows] - 2, int(($line + 0.5) * [llength $rows] / $lines))}]
        set index [expr {max(0, $index)}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$low + ($column + 0.5) * $width / $columns}]
            lappend points [list $x [lindex $rows $index 0] $low $high $rows $index]
        }
    }
}

# A point that no logic cell is nearer to than to any other gets no group,
# so that no group stands far from the logic it serves. The clock nets of the
# flops around each point are counted on the way.
set served [lrepeat [llength $points] 0]
set clocks [lrepeat [llength $points] [dict create]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best 0
    set nearest -1
    set index 0
    foreach point $points {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set best $index
        }
        incr index
    }
    lset served $best [expr {[lindex $served $best] + 1}]

    set clock [$inst findITerm CLK]
    if {[regexp {^(DFF|SDF)} [$master getName]] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set tally [lindex $clocks $best]
        dict incr tally [[$clock getNet] getName]
        lset clocks $best $tally
    }
}

# -----------------------------------------------------------------------------
# Clock of the spare flops
# -----------------------------------------------------------------------------

# Each spare flop takes the clock net of most flops around its point, behind
# the same clock gates, so that the tree builder balances it with them and a
# change needs no clock wiring. Where no flop is near, the clock with the most
# registers serves.
set fallback_net ""
set most -1
foreach clock [all_clocks] {
    set count [llength [all_registers -clock $clock -cells]]
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && $count > $most} {
            set most $count
            set fallback_net [$bterm getNet]
        }
    }
}
if {$fallback_net eq "" || $fallback_net eq "NULL"} {
    utl::error FLW 921 "No clock port for the spare flops."
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set group 0
set skipped 0
set flop_nets {}
foreach point $points count $served tally $clocks {
    if {$count == 0} {
        incr skipped
        continue
    }
    set clock_net $fallback_net
    if {[dict size $tally]} {
        set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
        set clock_net [$block findNet $clock_name]
    }
    lassign $point x y low high rows index
    set prefix [format spare_g%02d $group]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    $tie_net setSigType SIGNAL

    # Two rows, half the cells in each, centred on the point
    set width 0
    dict for {kind name} $spare_kinds {
        incr width [[$db findMaster $name] getWidth]
    }
    set start [expr {max($low, min($high - $width / 2, round($x - $width / 4.0)))}]
    set start [expr {$start - ($start % $site_width)}]
    set cursor [list $start $start]
    set line 0
    dict for {kind name} $spare_kinds {
        set master [$db findMaster $name]
        set cell [odb::dbInst_create $block $master ${prefix}_$kind]
        lassign [lindex $rows [expr {min($index + $line, [llength $rows] - 1)}]] row_y orient
        $cell setOrient $orient
        $cell setLocation [lindex $cursor $line] $row_y
        $cell setPlacementStatus PLACED
        lset cursor $line [expr {[lindex $cursor $line] + [$master getWidth]}]
        set line [expr {1 - $line}]

        foreach iterm [$cell getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind eq "tie"} {
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                    lappend flop_nets $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
        }

        # The tree builder stops at a dont_touch flop, so only the gates
        # and the tie are held.
        if {$kind ne "flop"} {
            $cell setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    incr group
}

utl::info FLW 922 "Spare groups: $group placed at a pitch of $::env(SPARE_PITCH) um, $skipped grid points without logic left empty."
foreach net [lsort -unique $flop_nets] {
    utl::info FLW 923 "Spare flops on clock net [$net getName]: [llength [lsearch -all $flop_nets $net]]."
}
