# =============================================================================
# place_routability.tcl      Routing estimate of the placed design
# =============================================================================

check_routability -allow_congestion -report_file $::env(REPORTS_DIR)/place_congestion.rpt
