# Fitter tile at 900 MHz, for its timing views: the clock alone
# Derates, uncertainty, drivers and loads are applied where the top reads the views.
create_clock -name clk -period 1111 [get_ports clk]
