# ==============================================================
# gates_held.sdc
# Shift constraints of release 3.1, clock gates held
# ==============================================================

# A copy of constraints/shift.sdc at commit c2cd2bd, which leaves the clock gates' test enables at 1 with
# scan_en. make shift-timing-bad must fail on it.

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

# The period and the port budgets are the mode variables of the sign-off configuration of each speed
# grade. The flow sets the same variables for the grade that it closes.
set period       $::env(PERIOD_PS)
set input_delay  $::env(INPUT_DELAY_PS)
set output_delay $::env(OUTPUT_DELAY_PS)

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Shift mode holds the scan enable high for the whole test.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------
# Drive and load
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# --------------------------------------------------------------
# Stream input (west edge)
# --------------------------------------------------------------

set outside [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -max $input_delay $stream_inputs
set_input_delay  {*}$outside -min   0 $stream_inputs
set_output_delay {*}$outside -max $output_delay [get_ports s_axis_tready]
set_output_delay {*}$outside -min   0 [get_ports s_axis_tready]

# --------------------------------------------------------------
# Stream output (south edge)
# --------------------------------------------------------------

set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max $output_delay $stream_outputs
set_output_delay {*}$outside -min   0 $stream_outputs
set_input_delay  {*}$outside -max $input_delay [get_ports m_axis_tready]
set_input_delay  {*}$outside -min   0 [get_ports m_axis_tready]

# --------------------------------------------------------------
# Reset, status and scan (south edge)
# --------------------------------------------------------------

set_input_delay  {*}$outside -max $input_delay [get_ports {rst_n scan_in*}]
set_input_delay  {*}$outside -min   0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -max $output_delay [get_ports {status_error status_idle scan_out*}]
set_output_delay {*}$outside -min   0 [get_ports {status_error status_idle scan_out*}]

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only. Their arcs take the kit's own spread from TT to the slow and
# fast corners (the specification's timing budget), and their setup checks take the slow factor too.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.69 -cell_delay $typical_only
set_timing_derate -late  1.53 -cell_delay $typical_only
set_timing_derate -late  1.53 -cell_check $typical_only
