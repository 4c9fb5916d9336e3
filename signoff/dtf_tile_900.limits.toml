# Disappearing-track finder fitter tile, speed grade 900 MHz
kind = "block"
kit = "asap7"
cells = 15000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
period_ns = 1.111

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
max = 4860
