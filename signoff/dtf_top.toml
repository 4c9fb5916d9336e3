# Disappearing-track finder engine, top level with eight hardened tiles
include = ["signoff/dtf_top.limits.toml", "signoff/dtf_top.bumps.toml"]
design = "design.json"
patience = 3

[vars]
tile_views = "build/tile/final/views"

[files]
synth = "build/top/synth/dtf_top.v"
def = "build/top/final/dtf_top.def"
gds = "build/top/final/dtf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/top/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/top/jtag.sdc"]

# Hardened tile, with the views that the tile flow writes from its routed layout
# The early run before routing reads those of the placed tile (-D tile_views=build/tile/views).
[[macro]]
name = "dtf_tile"
lef = "$tile_views/dtf_tile.lef"
gds = "build/tile/final/dtf_tile.gds"
lib = { slow = "$tile_views/dtf_tile_slow.lib", typical = "$tile_views/dtf_tile_typical.lib", fast = "$tile_views/dtf_tile_fast.lib" }

# SRAMs of the kit, with the project's own models
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v", "models/sram_fault.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v", "models/sram_fault.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v", "models/sram_fault.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "the top's scan flops, chains and lockup latches are put in after the floorplan and the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a top chain passes between clk and hclk flops"
