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
# pdngen's default. The drop analysis draws each tile's current at the
# middle of its M5 pins (y = 66.96 um), whose 0.12 um width costs about
# 4 ohm a micron, so the M8 straps are narrow and dense and one of each
# rail lies next to that line: VSS centred at 66.41 um, VDD at 67.81 um.
# At 0.9 um they keep the 0.5 um spacing of their width class. The stacks
# from M5 to M8 are split into single cuts 0.126 um apart, so that their
# M6 pads stay small (the deck allows an M6 shape 0.64 um tall) and every
# crossing has up to seven stacks. M9 straps of 1.6 um every 5.4 um put
# three straps of each rail under a 16 um bump.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.9 -spacing 0.5 -pitch 2.8 -offset 2.01
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.126 M7 0.126}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [lsort -unique $tiles] \
    -halo [list $::env(MACRO_ROWS_HALO_X) 0 $::env(MACRO_ROWS_HALO_X) 0]
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.126 M7 0.126}
