# Fitter tile at 900 MHz, the same RTL, outline and pins as the released tile
include = "signoff/dtf_tile_900.limits.toml"
design = "designs/dtf_tile_900.json"

# The grade's build folder, or the released tile's to time that layout at the grade's clock
[vars]
build = "build/tile_900"

[files]
synth = "$build/synth/dtf_tile.v"
def = "$build/final/dtf_tile.def"
gds = "$build/final/dtf_tile.gds"

# Power over the sustained fits of the workload run
[power]
from_ns = "fits_start_ns"
to_ns = "fits_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/tile_900/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_900/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tile_900/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/tile_900/jtag.sdc"]

# Port budgets of the tile, split from the flight measured on the released layouts at 900 MHz
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["seed_valid", "seed_data*"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 0.89]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 0.87]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_valid", "cfg_addr*", "cfg_data*", "tile_id*", "scan_in*"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 0.84]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["seed_credit"]
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 0.76]
load_ff = 10.0

[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 0.66]
load_ff = 10.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 0.222]
load_ff = 10.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "seed_valid", "seed_data*", "cfg_valid", "cfg_addr*", "cfg_data*", "tile_id*", "seed_credit", "res_valid", "res_data*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan and the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a negative-level lockup latch ends each scan chain"

[[allow]]
what = "unread_input"
names = ["seed_data[35]"]
reason = "the header flag of a seed beat; the tile finds the header by counting beats, so only an assertion reads the flag"
