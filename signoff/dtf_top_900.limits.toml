# Disappearing-track finder engine, top level, speed grade 900 MHz
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's SRAM power at 800 MHz, scaled by 900/800
[power.macro_mw]
fakeram7_128x64 = 1.6875
fakeram_256x64 = 2.25
fakeram7_256x32 = 1.35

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
period_ns = 1.111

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
