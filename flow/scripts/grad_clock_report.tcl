# =============================================================================
# grad_clock_report.tcl      Block insertion and skew at one corner
# =============================================================================

# Runs on the final database with the corner's libraries, the tile's view
# of that corner (last in FLOW_LIBS) and the corner's SPEF.
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)
source $::env(FLOW_TCL)/grad_clock.tcl

set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend tiles [list [lindex [$inst getLocation] 0] $inst]
    }
}
set tile_pins [lmap entry [lsort -integer -index 0 $tiles] {
    get_pins "[string map {\\ {}} [[lindex $entry 1] getName]]/clk"
}]

# Tile pins
set pins [grad_pin_arrivals $tile_pins]
set slew [grad_mean [lmap pin $tile_pins { get_property $pin slew_max_rise }]]
set channel [open [lindex $::env(FLOW_LIBS) end]]
set text [read $channel]
close $channel
set early [grad_view_latency $text min $slew]
set late  [grad_view_latency $text max $slew]
set tile_mean [expr {[grad_mean $pins] + ($early + $late) / 2.0}]

# Top registers of clk
set top_pins {}
foreach head [$block getInsts] {
    if {[string match htree_top_free* [$head getName]] || [string match htree_top_gate* [$head getName]]} {
        lappend top_pins {*}[grad_sinks [[$head findITerm Y] getNet]]
    }
}
set top [grad_pin_arrivals $top_pins]

set pin_min [tcl::mathfunc::min {*}$pins]
set pin_max [tcl::mathfunc::max {*}$pins]
set top_min [tcl::mathfunc::min {*}$top]
set top_max [tcl::mathfunc::max {*}$top]
set flop_min [expr {min($top_min, $pin_min + $early)}]
set flop_max [expr {max($top_max, $pin_max + $late)}]

set report [open $::env(FLOW_REPORT) w]
foreach {name value} [list \
        corner                   $::env(FLOW_CORNER) \
        tile_pin_min_ps          $pin_min \
        tile_pin_max_ps          $pin_max \
        tile_pin_skew_ps         [expr {$pin_max - $pin_min}] \
        tile_insertion_min_ps    $early \
        tile_insertion_max_ps    $late \
        tile_register_mean_ps    $tile_mean \
        top_register_mean_ps     [grad_mean $top] \
        top_register_min_ps      $top_min \
        top_register_max_ps      $top_max \
        top_minus_tile_mean_ps   [expr {[grad_mean $top] - $tile_mean}] \
        root_to_flop_max_ps      $flop_max \
        block_skew_ps            [expr {$flop_max - $flop_min}]] {
    if {[string is double -strict $value]} {
        set value [format %.1f $value]
    }
    puts $report [format "%-24s %s" $name $value]
}
close $report
