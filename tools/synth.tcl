# =============================================================================
# synth.tcl      Synthesis of one level, tile or block
# =============================================================================

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

# Libraries
# The first library sets the units (ps, fF); the tile's view comes last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS) {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_thread_count $::env(SYNTH_THREADS)

# Sources
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$blackboxes {*}$::env(SYNTH_SOURCES)

# A count by unit keeps the modules apart and names each cell by its path;
# the netlist of the flow is built flat.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all
}

# Register policy
# Registers keep their names, polarity and count, so that the RTL check
# and the scan swap see every register of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Leakier twins cost more, which holds SLVT to the paths that need it
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where the enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_cell_usage > $reports/synth_cells_by_module.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
if {$by_unit} {
    write_netlist -flat -paths $netlist
} else {
    write_netlist $netlist
}
