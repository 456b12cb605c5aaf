# =============================================================================
# power.tcl      Tile or top power over one activity window
# =============================================================================

set out     $::env(CHECK_OUT)
set level   $::env(CHECK_LEVEL)
set started [clock seconds]

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# The top reads the tiles as their timing view, so its own cells alone are
# counted outside the macro group
if {$level eq "top"} {
    read_liberty $::env(CHECK_TILE_VIEW)
    read_verilog $::env(CHECK_GRAD_NETLIST)
    link_design attn_grad
    read_spef $::env(CHECK_GRAD_SPEF)
} else {
    read_verilog $::env(CHECK_TILE_NETLIST)
    link_design attn_tile
    read_spef $::env(CHECK_TILE_SPEF)
}

set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_SDC)

read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation > $out.annotation
report_power -digits 6 > $out.power

# Group lines: internal, switching, leakage and total in watts
set summary [open $out.summary w]
set channel [open $out.power]
foreach line [split [read $channel] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+\S+%)?\s*$} $line \
             -> group internal switching leakage total]} {
        puts $summary "[string tolower $group]_mw [expr {1000.0 * $total}]"
        if {$group eq "Total"} {
            puts $summary "internal_mw [expr {1000.0 * $internal}]"
            puts $summary "switching_mw [expr {1000.0 * $switching}]"
            puts $summary "leakage_mw [expr {1000.0 * $leakage}]"
        }
    }
}
close $channel

set channel [open $out.annotation]
set text [read $channel]
close $channel
puts $summary "window $::env(CHECK_WINDOW)"

# Annotation report: one count for each source of activity
set annotated 0
set unannotated ""
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\d+)\s*$} $line -> source count]} {
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
}
if {$unannotated ne ""} {
    puts $summary "pins [expr {$annotated + $unannotated}]"
    puts $summary "annotated $annotated"
}
puts $summary "seconds [expr {[clock seconds] - $started}]"
puts $summary "complete 1"
close $summary
