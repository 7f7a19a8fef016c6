# ============================================================================
# shift.sdc  Test mode constraints at the shift clock
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks shift_clk]
set_clock_uncertainty -hold  8  [get_clocks shift_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode: rst_n bypasses the reset synchroniser and drives the control
# state directly, so it is timed as a synchronous input below.
set_case_analysis 1 [get_ports test_mode]

# scan_en has no case analysis, because it switches between shift and capture
# in every pattern. Its paths to the scan flops and clock gates are timed from
# the outside delays below, setup and hold, with the capture paths as well.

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
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# ----------------------------------------------------------------------------
# Every port
# ----------------------------------------------------------------------------
set shift_in  [all_inputs -no_clocks]
set shift_out [all_outputs]

set_input_delay  {*}$outside -max 4000 $shift_in
set_input_delay  {*}$outside -min 0    $shift_in
set_output_delay {*}$outside -max 4000 $shift_out
set_output_delay {*}$outside -min 0    $shift_out
