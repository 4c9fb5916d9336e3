# Clocks, uncertainty and derates of dtf_top (times in ps)

# Core, fabric and TAP clocks
# In scan shift the tester drives clk and hclk in phase at 100 MHz. A faster grade's constraints set
# the core period before reading this file.
if {![info exists core_period]} { set core_period 1250 }
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
    create_clock -name hclk -period 10000 -waveform {0 5000} [get_ports hclk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
}
create_clock -name tck -period 20000 [get_ports jtag_tck]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
