# ==============================================================
# unsorted.sdc
# Mode constraints with a line the interface top cannot place
# ==============================================================

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_latency -source 20 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
