# =============================================================================
# attn_tile_func.sdc      Functional-mode constraints of the tile
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# The functional period is the 1.2 GHz grade's 833 ps unless PERIOD is set:
# the 1.1 GHz sign-off configurations set it to 909 (specification,
# section 8.1). The layout is made at 833 ps and judged at both.
if {[info exists PERIOD]} {
    set attn_period $PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set attn_period $::env(PERIOD)
} else {
    set attn_period 833
}

create_clock -name clk -period $attn_period [get_ports clk]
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
# Design rules, drivers and loads
# -----------------------------------------------------------------------------

set_max_transition 150 [current_design]
set_max_transition 75  -clock_path [all_clocks]
set_max_fanout     24  [current_design]

# Timing views are written without port drivers, because the view would
# otherwise count the clock driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Abutted ports
# -----------------------------------------------------------------------------

# Each port is a register in one tile to a register in the next. The period
# less the setup margin is shared along that path: 5 ps of wire across the
# channel, 30 ps of skew between tile clock pins and 45 ps of variation on
# the divergent clock paths, and what is left split evenly between the two
# tiles (specification, section 8.3). The neighbour's part outside the port
# is the clock terms, the wire and its own half: 441.5 ps at 833 ps, 479.5
# ps at 909. Its data may change up to 25 ps before this tile's mean clock
# edge, from the clock arrivals that adjacent tiles see, so hold is mended
# here.
set abutted_clock_terms 80
set abutted_share [expr {($attn_period - 30 - $abutted_clock_terms) / 2.0}]
set abutted_outside [expr {$abutted_clock_terms + $abutted_share}]
set abutted_inputs  [get_ports {kin_* dsin_* scan_in*}]
set abutted_outputs [get_ports {kout_* dsout_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $abutted_outside $abutted_inputs
set_input_delay  {*}$outside -min -25 $abutted_inputs
set_output_delay {*}$outside -max $abutted_outside $abutted_outputs
set_output_delay {*}$outside -min 0   $abutted_outputs

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# scan_en and test_mode are static while clk runs, so they have no input delay.
# The buffered feedthrough to the next tile is bounded at 150 ps.
set_max_delay -ignore_clock_latency 150 -from [get_ports scan_en] -to [get_ports scan_en_out]

# test_mode feeds through to the next tile like scan_en, bounded at 150 ps.
set_max_delay -ignore_clock_latency 150 -from [get_ports test_mode] -to [get_ports test_mode_out]

# The static test controls must settle at this tile's registers and clock gates
# within one clock period.
set_max_delay -ignore_clock_latency $attn_period -from [get_ports {scan_en test_mode}]

# The test controls do not change while clk runs, so their hold is not checked.
set_false_path -hold -from [get_ports {scan_en test_mode}]
