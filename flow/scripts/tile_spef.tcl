# =============================================================================
# tile_spef.tcl      Extracted parasitics of the routed tile
# =============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Via resistance
# The technology LEF gives the cut layers no resistance, so each takes the
# platform's value for its via from the wire settings (kilohms there).
set settings [open $::env(FLOW_SETRC)]
set vias 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut ne "NULL"} {
            $cut setResistance [expr {$kilohms * 1000.0}]
            incr vias
        }
    }
}
close $settings
if {$vias == 0} {
    error "no via resistance in $::env(FLOW_SETRC)"
}

# ASAP7 has one set of extraction rules, so every corner gets the same
# values under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX)
foreach corner $::env(FLOW_CORNERS) {
    write_spef $::env(FLOW_SPEF_STEM)_$corner.spef
}
