# Disappearing-track finder engine, power-recovered implementation at 800 MHz: the function of
# revision 1.1 on the outline, pins, macro placement and bumps of the released grade
include = ["signoff/dtf_top_lp.limits.toml", "signoff/dtf_top.bumps.toml"]
design = "designs/dtf_top_lp.json"
patience = 3

# The part's build folders, or those of revision 1.1 to measure its layouts
[vars]
build = "build/top_lp"
tile_build = "build/tile_lp"
tile_views = "build/tile_lp/final/views"
tile_report = "build/signoff/dtf_tile_lp/report.json"

[files]
synth = "$build/synth/dtf_top.v"
def = "$build/final/dtf_top.def"
gds = "$build/final/dtf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/top_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top_lp/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/top_lp/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/top_lp/jtag.sdc"]

# Hardened tile, with the views that the tile flow writes from its routed layout
# The early run before routing reads those of the placed tile (-D tile_views=build/tile/views).
[[macro]]
name = "dtf_tile"
lef = "$tile_views/dtf_tile.lef"
gds = "$tile_build/final/dtf_tile.gds"
report = "$tile_report"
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

# Clock-domain crossings
# The three domains meet only in request and acknowledge handshakes, each through a two-flop
# synchronizer, and in data registers that hold still while the handshake is open.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_req", "u_regs.ahb_ack", "u_regs.ahb_in_reset", "u_regs.tap_bist_ack", "u_regs.tap_in_reset", "u_regs.tap_status_ack", "u_tap.bist_req", "u_tap.status_req"]
reason = "four-phase request and acknowledge between hclk, clk and tck, and the core's in-reset flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.core_addr", "u_ahb.core_wdata", "u_ahb.core_write"]
to = ["u_regs.address", "u_regs.wdata", "u_regs.write"]
reason = "AHB address, data and direction are held from the request until its acknowledge, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ahb_rdata"]
to = ["u_ahb.ahb_hrdata"]
reason = "read data is written a core cycle before the acknowledge rises and not again until the core takes its next request, and the core reset leaves it alone. The fabric takes it on the synchronized acknowledge and ends the access OKAY only if the acknowledge and in-reset code, read as one value, then returns to idle, or ERROR if it shows the core reset first"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tap_status"]
to = ["u_tap.status_copy"]
reason = "the BIST status word is loaded as the core raises its acknowledge and held until the next request, and the core reset touches neither. The TAP takes its copy on the synchronized acknowledge once its request has held for the two edges that the synchronizer takes, and only then drops the request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "core and fabric resets are asserted asynchronously and released through their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST resets the TAP asynchronously as IEEE 1149.1 asks, and the TAP must follow TMS from the first TCK edge after its release, so the release is timed against TCK as a recovery check, with the TAP port budget, instead of passing a synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a top chain passes between clk and hclk flops"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every legal transfer is a word at an aligned address, and NONSEQ and SEQ are served alike, so these bits carry nothing"
