# Fitter tile at 900 MHz, mission clock (ps, fF)
source /opt/signoff/sdc.tcl

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board side of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The 1,076 ps left of each cycle after uncertainty are split by the flight measured on the released
# layouts at this clock. Each group keeps a margin on both sides of what the top's wires and the
# tile's own port stages used there. The seeds run farthest and keep the least.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 890 [get_ports {seed_valid seed_data*}]
set_input_delay {*}$outside -max 870 [get_ports rst_n]
set_input_delay {*}$outside -max 840 [get_ports {cfg_valid cfg_addr* cfg_data* tile_id* scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n seed_valid seed_data* cfg_valid cfg_addr* cfg_data* tile_id* scan_in*}]
set_output_delay {*}$outside -max 760 [get_ports seed_credit]
set_output_delay {*}$outside -max 660 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {seed_credit res_valid res_data*}]

# Each chain ends on a negative-level lockup latch, whose output moves half a cycle late. Its value
# means nothing outside shift, so scan_out gets a fifth of the cycle outside in this mode.
set_output_delay {*}$outside -max 222 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en is held by case analysis in every sign-off mode, so the flow gives it no share of the
# cycle and only builds its buffer tree.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
