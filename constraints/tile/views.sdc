# Fitter tile, for its timing views: the clock alone
# Derates, uncertainty, drivers and loads are applied where the top reads the views.
create_clock -name clk -period 1250 [get_ports clk]
