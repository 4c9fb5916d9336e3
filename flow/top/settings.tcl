# Engine top settings, by stage

# Speed grade
# GRADE names a grade other than the released 800 MHz one. It builds in a folder of its own, reads
# its own constraints and ends this file with its own settings.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set grade_suffix [expr {$grade eq "" ? "" : "_$grade"}]
set build build/top$grade_suffix
set sdc_dir constraints/top$grade_suffix

# Views of the hardened tile, written by the tile flow
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/tile$grade_suffix/views"}]

# Floorplan
# Channels of 12 um run north and south of the tile row, and 6 um gaps lie between the tiles, between
# a tile and the centre and at the east and west edges.
set channel 12.0
set tile_gap 6.0
set aspect_ratio 6.0
set aspect_tolerance 0.03
set core_margin 1.08
set centre_utilization 0.53
# The centre's width was derived from the cell area at 53%, and is fixed since RTL freeze.
set centre_width 263.520
set macro_halo 1.0

# SRAM block in the centre
# A pin channel lies between the two macros of a mirrored pair, whose pins face each other.
set hit_pin_channel 10.0
set list_pin_channel 8.0
set sram_gap 6.0
set sram_row_gap 2.16
set sram_south_margin 8.1

# Bumps
# One array at the bump pitch of the specification, centred on the die, with 16 um pads.
set bump_pitch 50.0
set bump_pad 16.0
set bumps_file [expr {$grade eq "" ? "signoff/dtf_top.bumps.toml" : "$build/floorplan/dtf_top.bumps.toml"}]

# Signals route on M2 to M7, and M8 and M9 carry the supplies alone
set routing_layers M2-M7

# Pins
set edge_pin_pitch 0.384
set side_pin_pitch 0.288

# Modes, the first one leading
set modes {func shift bist jtag}

# Placement
# Chains are stitched with hops of 30 um at most, so that legalization and repair leave them below
# the 40 um limit.
set place_density 0.62
set chain_count 4
set stitch_hop 30.0
set max_hop 40.0

# Spare cell groups, about 1% of the top's own cells, in the centre's fence around the SRAMs
set spare_share 0.01
set spare_region centre

if {$grade ne ""} { source flow/top/settings_$grade.tcl }
