# Disappearing-track finder engine, top level, low-power implementation at 800 MHz
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The engine's sustained power: the top's workload run, typical corner, func
[power]
mode = "func"
corner = "TT"
workload = "test=workload,case=workload"

[power.macro_mw]
fakeram7_128x64 = 1.5
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
period_ns = 1.25

[[timing.clock]]
name = "hclk"
period_ns = 2.5

[[timing.clock]]
name = "tck"
period_ns = 20.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["hit*", "strip*", "cand*"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.00]

[[timing.port]]
name = ["jtag_*"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_fits_per_crossing"
min = 1440

[[goal]]
figure = "die_area_um2"
max = 87500

# The engine's power on the sustained workload, typical corner, func: each tile at its own run's
# figure, each SRAM at its Liberty power plus the specification's figure above.
# Release 1.1 reads 143.4 mW; the revision takes 4.5% off.
[[goal]]
figure = "power_mw"
max = 137.0
