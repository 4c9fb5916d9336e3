# Fitter tile settings, by stage

# Speed grade
# GRADE names a grade other than the released 800 MHz one. It builds in a folder of its own, reads
# its own constraints and ends this file with its own settings.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set grade_suffix [expr {$grade eq "" ? "" : "_$grade"}]
set build build/tile$grade_suffix
set sdc_dir constraints/tile$grade_suffix

# Floorplan
# The tile height sets the strip's aspect ratio. The die is the tile and two channels of at most
# 12 um high, and its width is eight tiles, ten 6 um gaps and the centre, whose width is the top's
# cell area at 53% plus the SRAM block over the centre's height. With 2,630 um2 of tile cells and
# 11,740 um2 of top cells (scan flops counted), 359 rows give a tile of 50.1 x 96.93 um, a centre
# of 263.5 um and a die of 724.9 x 120.69 um, which is 6.0:1. That outline is now fixed.
set die_height [expr {359 * 0.27}]
set die_width 50.112
set core_margin 1.08
set target_utilization 0.58
set pin_layer M5
set strap_layer M6

# Signals route on M2 to M6, since M1 holds the cells' own pins and the rails
set routing_layers M2-M6

# Sign-off modes, the first one leading
set modes {func shift bist jtag}

# Placement
set place_density 0.68
set max_hop 40.0
set chain_count 4

# Spare cell groups, about 1% of the tile's own cells, over the whole core
set spare_share 0.01
set spare_region ""

if {$grade ne ""} { source flow/tile/settings_$grade.tcl }
