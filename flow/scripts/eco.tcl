# =============================================================================
# eco.tcl      Timing ECO on the routed database
# =============================================================================

# Corners of the sign-off, setup at the slow one and hold at the fast one
define_corners slow fast
foreach lib $::env(FLOW_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_ODB)

# Parasitics of the sign-off's extraction, one file a corner. They come
# ahead of the constraints, whose port delays refer to the mean clock
# arrival as timed when they are read.
read_spef -corner slow $::env(FLOW_SPEF_SLOW)
read_spef -corner fast $::env(FLOW_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set label         $::env(FLOW_ECO_LABEL)
set setup_margin  $::env(FLOW_ECO_SETUP_MARGIN)
set hold_margin   $::env(FLOW_ECO_HOLD_MARGIN)
set block         [ord::get_db_block]

# Figures
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
        incr cells
    }
}
set setup_ends 0
set hold_ends  0
foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] < $setup_margin} {
        incr setup_ends
    }
    if {[get_property $pin slack_min] < $hold_margin} {
        incr hold_ends
    }
}
source $::env(PNR_ECO_HOOK)
set violations [eco_violations $::env(FLOW_ECO_DRC)]

set figures [dict create setup_ps [format %.1f $setup] hold_ps [format %.1f $hold] \
    setup_ends $setup_ends hold_ends $hold_ends violations $violations cells $cells]
set file [open $::env(FLOW_ECO_FIGURES) w]
puts $file "$label $figures"
close $file

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Table against the figures before the ECO
if {[info exists ::env(FLOW_ECO_BEFORE)]} {
    set file [open $::env(FLOW_ECO_BEFORE)]
    set before [lrange [string trim [read $file]] 1 end]
    close $file
    set table [open $::env(FLOW_ECO_TABLE) w]
    puts $table "ECO of [$block getName], setup margin $setup_margin ps, hold margin $hold_margin ps"
    puts $table [format "%-32s %10s %10s" Figure Before After]
    foreach {key name} {setup_ps "Setup WNS, ps" hold_ps "Hold WNS, ps"
                        setup_ends "Ends under the setup margin" hold_ends "Ends under the hold margin"
                        violations "Router violations" cells "Cells without taps and fill"} {
        puts $table [format "%-32s %10s %10s" $name [dict get $before $key] [dict get $figures $key]]
    }
    close $table
}

if {![info exists ::env(FLOW_ODB_OUT)]} {
    exit
}

# Repair
# Ends under the margins are repaired on the router's own extraction,
# with the platform's via resistances as the sign-off has them, and the
# touched nets routed again. A round that loses is taken back.
if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts "ECO: setup slack is at least $setup_margin ps and hold slack at least $hold_margin ps, so the database is unchanged"
    file copy -force $::env(FLOW_ODB) $::env(FLOW_ODB_OUT)
    exit
}

set settings [open $::env(FLOW_SETRC)]
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut ne "NULL"} {
            $cut setResistance [expr {$kilohms * 1000.0}]
        }
    }
}
close $settings

set_thread_count $::env(NUM_CORES)
eco_repair $setup_margin $hold_margin $::env(FLOW_RCX)

write_db $::env(FLOW_ODB_OUT)
