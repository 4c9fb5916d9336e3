# Fitter tile, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Shift mode: scan enable high
set_case_analysis 1 [get_ports scan_en]

# Port budgets
# The top's scan ports take 4 ns outside, and the run across the strip to the farthest tile adds
# about 1 ns, so scan_in gets 5 ns outside. The chain ends on a negative-level lockup latch whose
# output moves at the falling edge, so scan_out must arrive by 5.5 ns and has 4.5 ns outside.
# Other ports keep the functional split of 80% outside.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

set data_inputs [get_ports {rst_n seed_valid seed_data* cfg_valid cfg_addr* cfg_data* tile_id*}]
set_input_delay {*}$outside -max 8000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 8000 [get_ports {seed_credit res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {seed_credit res_valid res_data*}]
