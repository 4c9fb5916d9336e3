# dtf_top at 900 MHz, for its timing views: the clocks alone (ps)
# Derates, uncertainty, drivers and loads are applied where the chip reads the views.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports jtag_tck]
