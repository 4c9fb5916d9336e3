# Disappearing-track finder fitter tile, low-power implementation at 800 MHz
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
period_ns = 1.25

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
max = 4860

# The sustained power: the steady fits of the tile's own full-rate workload, typical corner, func
[power]
mode = "func"
corner = "TT"
workload = "test=workload,case=workload"
from_ns = "fits_start_ns"
to_ns = "fits_end_ns"

[[goal]]
figure = "bench_tile_fits_per_crossing"
min = 180

# Release 1.1 reads 8.919 mW; the revision takes 7% off
[[goal]]
figure = "power_mw"
max = 8.3
