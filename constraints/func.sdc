# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set core_period 888.8

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the reset synchroniser is in circuit.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan_en is held low. The implementation flow leaves it
# free (SVW_SCAN_EN_FREE), so that hold repair also covers the shift paths
# and the paths from scan_en. There scan_en has no setup check at the core
# period, because it switches only at the shift clock. Sign-off times its
# paths, setup and hold, in the shift mode.
if {![info exists ::env(SVW_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates and electrical limits
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM and register file views are typical only, so they get twice the
# standard-cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile*]

set_max_transition 200 [current_design]
set_max_fanout     32  [current_design]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports m_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Query port (west)
# ----------------------------------------------------------------------------
set query_in  [get_ports q_* -filter "direction == input"]
set query_out [get_ports q_* -filter "direction == output"]

set_input_delay  {*}$outside -max 400 $query_in
set_input_delay  {*}$outside -min 0   $query_in
set_output_delay {*}$outside -max 400 $query_out
set_output_delay {*}$outside -min 0   $query_out

# ----------------------------------------------------------------------------
# Result port (east)
# ----------------------------------------------------------------------------
set result_out [get_ports r_*]

set_output_delay {*}$outside -max 355 $result_out
set_output_delay {*}$outside -min 0   $result_out

# ----------------------------------------------------------------------------
# Memory port (north)
# ----------------------------------------------------------------------------
set memory_in  [get_ports m_* -filter "direction == input"]
set memory_out [get_ports m_* -filter "direction == output"]

set_input_delay  {*}$outside -max 480 $memory_in
set_input_delay  {*}$outside -min 0   $memory_in
set_output_delay {*}$outside -max 480 $memory_out
set_output_delay {*}$outside -min 0   $memory_out

# ----------------------------------------------------------------------------
# Reset and test (south)
# ----------------------------------------------------------------------------
set test_in  [get_ports {rst_n test_mode scan_en scan_in[*]}]
set test_out [get_ports scan_out[*]]

set_input_delay  {*}$outside -max 400 $test_in
set_input_delay  {*}$outside -min 0   $test_in
set_output_delay {*}$outside -max 400 $test_out
set_output_delay {*}$outside -min 0   $test_out

# rst_n is asynchronous to core_clk and enters through the two-flop reset
# synchroniser. Bound the pin-to-first-stage path to one period so that the
# synchroniser sees a change within a known cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# rst_n is asynchronous, so it has no hold relation to core_clk.
set_false_path -hold -from [get_ports rst_n]
