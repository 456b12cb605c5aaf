# =============================================================================
# place_stitch.tcl      Scan chains after global placement
# =============================================================================

source $::env(FLOW_TCL)/scan.tcl
estimate_parasitics -placement
