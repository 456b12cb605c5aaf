# =============================================================================
# attn_grad_func.sdc      Functional-mode constraints of the block
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The functional period of clk is the 1.2 GHz grade's 833 ps unless PERIOD
# is set: the 1.1 GHz sign-off configurations set it to 909 (specification,
# section 8.1). The layout is made at 833 ps and judged at both.
if {[info exists PERIOD]} {
    set attn_period $PERIOD
} elseif {[info exists ::env(PERIOD)]} {
    set attn_period $::env(PERIOD)
} else {
    set attn_period 833
}

create_clock -name clk     -period $attn_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_clock_transition 50 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

# The layout flow exports FLOW_TEST_FREE=1 and leaves scan_en and test_mode
# free, so that the scan inputs of the flops keep their hold checks through
# repair. Their own paths are then cut, because every sign-off mode holds both
# controls by case analysis and times none of them.
if {[info exists ::env(FLOW_TEST_FREE)] && $::env(FLOW_TEST_FREE)} {
    set_false_path -from [get_ports {scan_en test_mode}]
} else {
    # Functional operation holds scan_en and test_mode low: flops take their
    # functional inputs and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]

    # A tile's timing view passes no constant from scan_en and test_mode to their
    # feedthrough outputs, so the held value is restated where they leave each tile.
    set_case_analysis 0 [get_pins */scan_en_out]
    set_case_analysis 0 [get_pins */test_mode_out]
}

# -----------------------------------------------------------------------------
# Design rules, drivers and loads
# -----------------------------------------------------------------------------

set_max_transition 150 [current_design]
set_max_transition 75  -clock_path [all_clocks]
set_max_fanout     24  [current_design]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [get_ports {key_in_ready key_out_*}]
set_load 10 [get_ports {query_ready ds_* reg_rdata* reg_ack scan_out* scan_cfg_out}]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk: key stream, query load, dS and test ports
# -----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set key_inputs [get_ports {key_in_valid key_in_kv* key_in_acc*}]
set_input_delay  {*}$core -max 320 $key_inputs
set_input_delay  {*}$core -min 0   $key_inputs
set_output_delay {*}$core -max 320 [get_ports key_in_ready]
set_output_delay {*}$core -min 0   [get_ports key_in_ready]

set_output_delay {*}$core -max 340 [get_ports key_out_*]
set_output_delay {*}$core -min 0   [get_ports key_out_*]

set distant_inputs [get_ports {query_valid query_data* scan_in* scan_en test_mode}]
set_input_delay  {*}$core -max 450 $distant_inputs
set_input_delay  {*}$core -min 0   $distant_inputs

set distant_outputs [get_ports {query_ready ds_* scan_out*}]
set_output_delay {*}$core -max 450 $distant_outputs
set_output_delay {*}$core -min 0   $distant_outputs

# -----------------------------------------------------------------------------
# cfg_clk: register port and configuration scan chain
# -----------------------------------------------------------------------------

set config [at_mean_arrival cfg_clk]

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$config -max 4000 $register_inputs
set_input_delay  {*}$config -min 0    $register_inputs

set register_outputs [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$config -max 4000 $register_outputs
set_output_delay {*}$config -min 0    $register_outputs

set_input_delay  {*}$config -max 450 [get_ports scan_cfg_in]
set_input_delay  {*}$config -min 0   [get_ports scan_cfg_in]
set_output_delay {*}$config -max 450 [get_ports scan_cfg_out]
set_output_delay {*}$config -min 0   [get_ports scan_cfg_out]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through its synchronizer. Its
# paths, also the one that closes key_in_ready and query_ready, are bounded to
# one clk period, and removal at the synchronizer is not checked.
set_max_delay -ignore_clock_latency $attn_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n alike, bounded to one cfg_clk period, also on its way to reg_ack
# and to the register that enables a take.
set_max_delay -ignore_clock_latency 10000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# -----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# -----------------------------------------------------------------------------

# START request and the reset notice's acknowledge enter the core through a
# two-stage synchronizer. Each bit is bounded to one clk period, and the first
# stage has no hold check because the clocks are asynchronous.
set_max_delay -ignore_clock_latency $attn_period -from [get_clocks cfg_clk] -to [get_cells u_start_sync.u_sync.stage*]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_cells u_start_sync.u_sync.stage*]

# START acknowledge, busy state and reset notice enter the configuration domain
# through a two-stage synchronizer, bounded and without hold as above.
set_max_delay -ignore_clock_latency $attn_period -from [get_clocks clk] -to [get_cells u_reg_file.u_status_sync.stage*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_reg_file.u_status_sync.stage*]

# The parameter registers hold still while a request is pending, and the core
# copies them only at a take, two clk edges after the request is synchronized.
# Their paths are bounded to one clk period, with no hold check.
set parameters [get_pins {
    u_reg_file.keys*/CLK u_reg_file.rows*/CLK u_reg_file.scale*/CLK
    u_reg_file.drop_factor*/CLK u_reg_file.drop_threshold*/CLK
    u_reg_file.seed_lo*/CLK u_reg_file.seed_hi*/CLK u_reg_file.head*/CLK
    u_reg_file.row_base*/CLK u_reg_file.key_base*/CLK
}]
set_max_delay -ignore_clock_latency $attn_period -from $parameters -to [get_clocks clk]
set_false_path -hold -from $parameters -to [get_clocks clk]
