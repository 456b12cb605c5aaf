# =============================================================================
# attn_tile_shift.sdc      Scan-shift constraints of the tile
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_transition 50 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# Shift holds scan_en and test_mode high, which selects the scan inputs of
# every flop and opens every clock gate, the root gate and those of the banks.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Design rules, drivers and loads
# -----------------------------------------------------------------------------

set_max_transition 150 [current_design]
set_max_transition 75  -clock_path [all_clocks]
set_max_fanout     24  [current_design]

if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Abutted ports
# -----------------------------------------------------------------------------

# The hold window is the functional one, because the clock tree is the same.
set abutted_inputs  [get_ports {kin_* dsin_* scan_in*}]
set abutted_outputs [get_ports {kout_* dsout_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 6000 $abutted_inputs
set_input_delay  {*}$outside -min -25  $abutted_inputs
set_output_delay {*}$outside -max 6000 $abutted_outputs
set_output_delay {*}$outside -min 0    $abutted_outputs
