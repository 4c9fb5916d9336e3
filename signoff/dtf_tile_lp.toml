# Fitter tile, power-recovered implementation at 800 MHz: the same RTL, outline and pins as the released tile
include = "signoff/dtf_tile_lp.limits.toml"
design = "designs/dtf_tile_lp.json"

# The part's build folder, or the released tile's to measure that layout (-D build=build/tile)
[vars]
build = "build/tile_lp"

[files]
synth = "$build/synth/dtf_tile.v"
def = "$build/final/dtf_tile.def"
gds = "$build/final/dtf_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_lp/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tile_lp/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/tile_lp/jtag.sdc"]

# Port budgets of the tile, derived in its constraints from the top's floorplan
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "seed_valid", "seed_data*", "cfg_valid", "cfg_addr*", "cfg_data*", "tile_id*", "scan_in*", "seed_credit", "res_valid", "res_data*"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 0.25]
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
