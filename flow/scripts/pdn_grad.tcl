# =============================================================================
# pdn_grad.tcl      Power grid of the block
# =============================================================================

# The block's grid has a script of its own, so that a change to it leaves
# the tile's floorplan stamp as it is.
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
# Block: rails, M5 straps over the top's cells, M6 to M9 over all
# -----------------------------------------------------------------------------

# Each tile draws its current at the middle of its M5 pins (y = 66.96 um)
# in the drop analysis, and a 0.12 um M5 pin costs about 4 ohm a micron,
# so the grid must reach the pins often and near that line. Horizontal M6
# straps of 0.288 um every 0.7 um, VDD and VSS in turn, cross every M5 pin
# and put one strap of each rail 0.35 um from the middle line; vertical M7
# straps of 0.416 um every 1.296 um join them to the M8 straps. With single
# stacks from M5 to M8 alone (run 013) the drop was 2.36% on VDD and 1.89%
# on VSS; the M6 and M7 straps give the tiles' pins many parallel paths.
# They take about 41% of M6 and 32% of M7, which the top uses little
# (about 3,400 um and 4,500 um of signal wire in run 013). Widths keep to
# the deck's width classes and under its 0.64 um bound on M6 and M7
# shapes. Via arrays above M6 take the cut pitches of the DRC deck
# (0.078 um through V6 and V7, 0.114 um between M8 and M9), wider than
# pdngen's default. The M8 straps are narrow and dense, VSS centred at
# 66.41 um and VDD at 67.81 um, and keep the 0.5 um spacing of their
# width class. M9 straps of 1.6 um every 5.4 um put three straps of each
# rail under a 16 um bump.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.412 -pitch 1.4 -offset 0.81
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.88 -pitch 2.592 -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 0.9 -spacing 0.5 -pitch 2.8 -offset 2.01
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [lsort -unique $tiles] \
    -halo [list $::env(MACRO_ROWS_HALO_X) 0 $::env(MACRO_ROWS_HALO_X) 0]
add_pdn_connect -grid tiles -layers {M5 M6}
