# =============================================================================
# scan_write_netlist.tcl      Flat netlist of a placed or final database
# =============================================================================

read_db $::env(SCAN_ODB)

# Tap, fill and decap cells have no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
