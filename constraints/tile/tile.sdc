# Fitter tile, mission clock (ps, fF)
source /opt/signoff/sdc.tcl

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board side of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every tile port is registered at its pin, and the top's seed, config and result registers sit in the
# centre region up to 340 um away. A buffered M4/M6 run of that length with clock-to-output and setup
# takes about 900 ps at the slow corner, so the top keeps 1,000 ps of the 1,250 ps cycle on each side
# and the tile gets 250 ps from pin to register.
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n seed_valid seed_data* cfg_valid cfg_addr* cfg_data* tile_id* scan_in*}]
set_input_delay {*}$outside -max 1000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {seed_credit res_valid res_data*}]
set_output_delay {*}$outside -max 1000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Each chain ends on a negative-level lockup latch, whose output moves half a cycle late. Its value
# means nothing outside shift, so scan_out gets a fifth of the cycle outside in this mode.
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en is held by case analysis in every sign-off mode, so the flow gives it no share of the
# cycle and only builds its buffer tree.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
