# =============================================================================
# place_stitch.tcl      Scan chains and spare cells after global placement
# =============================================================================

source $::env(FLOW_TCL)/scan.tcl
if {[info exists ::env(SPARE_PITCH)]} {
    source $::env(FLOW_TCL)/spares.tcl
}
estimate_parasitics -placement
