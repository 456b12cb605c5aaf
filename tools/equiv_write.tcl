# =============================================================================
# equiv_write.tcl      Netlist of a stage database, for the proof
# =============================================================================

read_db $::env(EQUIV_ODB)
write_verilog $::env(EQUIV_NETLIST)
