# =============================================================================
# pdn.tcl      Power grid of tile and block
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set pitch $::env(STRAP_PITCH)
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend tiles [[$inst getMaster] getName]
    }
}

# -----------------------------------------------------------------------------
# Tile: rails and M5 straps, which are its power pins
# -----------------------------------------------------------------------------

if {![llength $tiles]} {
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    return
}

# -----------------------------------------------------------------------------
# Block: rails, M5 straps over the top's cells, M8 and M9 over all
# -----------------------------------------------------------------------------

# The M8 straps cross the tiles' M5 pins and reach them through stacked
# vias over M6 and M7. Via arrays above M6 take the cut pitches of the DRC
# deck (0.078 um through V6, 0.114 um between M8 and M9), wider than
# pdngen's default. Wide straps need the spacing of their width class in
# the technology LEF: 0.5 um at 0.5 um and 1.0 um at 1.0 um and more.
# The twelve tiles draw their current through these two layers, so both
# carry straps of 1.8 um, under the 2 um limit of the DRC deck and the
# two-cut rule of the LEF, every 10.8 um. The stacks from M5 to M8 are
# held to six rows of cuts, so that their M6 pads stay under the deck's
# 0.64 um limit on the height of an M6 shape.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [lsort -unique $tiles] \
    -halo [list $::env(MACRO_ROWS_HALO_X) 0 $::env(MACRO_ROWS_HALO_X) 0]
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
