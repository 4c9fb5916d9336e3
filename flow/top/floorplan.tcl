# Engine top floorplan: outline, tiles, SRAMs, pins, taps, scan flops, power grid
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/common/checks.tcl
source flow/common/scan_swap.tcl

read_verilog $build/synth/dtf_top.v
link_design dtf_top
read_constraints $sdc_dir/func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Cell area of the centre
# Top cells are counted with their scan twins.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Outline
# The die is as high as a tile and its two channels, rounded down to whole rows so that no channel
# exceeds 12 um. The centre spans the core's height and has the fixed width of the settings, and the
# cells' share of it is printed against the 53% start of the specification. Four tiles and five gaps
# of at least 6 um lie on each side of it. Tiles and the centre
# start on multiples of 0.432 um, where the sites meet the M5 tracks that the tile's pins lie on.
set row 0.27
set step 0.432
set tile [$db findMaster dtf_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set core_rows [expr {int(floor(($tile_height + 2 * $channel - 2 * $core_margin) / $row))}]
set die_height [expr {$core_rows * $row + 2 * $core_margin}]
set channel_height [expr {($die_height - $tile_height) / 2}]
set tile_y [expr {$core_margin + round(($channel_height - $core_margin) / $row) * $row}]
set centre_height [expr {$die_height - 2 * $core_margin}]

set width_128x64 [microns [[$db findMaster fakeram7_128x64] getWidth]]
set width_256x64 [microns [[$db findMaster fakeram_256x64] getWidth]]
set width_256x32 [microns [[$db findMaster fakeram7_256x32] getWidth]]
set height_128x64 [microns [[$db findMaster fakeram7_128x64] getHeight]]
set height_256x64 [microns [[$db findMaster fakeram_256x64] getHeight]]
set hit_row_width [expr {4 * $width_128x64 + 2 * $hit_pin_channel + $sram_gap}]
set list_row_width [expr {3 * $width_256x64 + 2 * $width_256x32 + 3 * $list_pin_channel + $sram_gap}]
set sram_block_width [expr {max($hit_row_width, $list_row_width)}]
set sram_block_height [expr {2 * $height_128x64 + 2 * $sram_row_gap + $height_256x64}]
set sram_area [expr {($sram_block_width + 2 * $macro_halo) * ($sram_block_height + 2 * $macro_halo)}]

set area_width [expr {($cell_area / $centre_utilization + $sram_area) / $centre_height}]
set gap [expr {ceil($tile_gap / $step) * $step}]
set tile_pitch [expr {ceil(($tile_width + $tile_gap) / $step) * $step}]
set centre_x [expr {ceil(($gap + 3 * $tile_pitch + $tile_width + $tile_gap) / $step) * $step}]
set centre_east [expr {$centre_x + $centre_width}]
set die_width [expr {ceil(($centre_east + $gap + 3 * $tile_pitch + $tile_width + $tile_gap) / $step) * $step}]
set tile_xs {}
for {set index 0} {$index < 4} {incr index} {
  lappend tile_xs [expr {$gap + $index * $tile_pitch}]
}
for {set index 0} {$index < 4} {incr index} {
  lappend tile_xs [expr {$centre_east + $gap + $index * $tile_pitch}]
}

puts [format "outline: tile %.3f x %.3f um, channels %.2f um, die %.3f x %.3f um" \
  $tile_width $tile_height $channel_height $die_width $die_height]
puts [format "outline: centre %.3f x %.3f um from x %.3f, %.0f um2 of top cells, %.0f um2 of SRAM block" \
  $centre_width $centre_height $centre_x $cell_area $sram_area]
puts [format "outline: centre utilization %.1f%% (SRAM block %.2f um wide, area alone asks %.2f um)" \
  [expr {100 * $cell_area / ($centre_width * $centre_height - $sram_area)}] $sram_block_width $area_width]
puts [format "outline: aspect ratio %.2f:1" [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

source flow/top/macros.tcl
source flow/top/pins.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
# Their shift enable is the one the tiles get, scan_en qualified by test_mode. The TAP's flops hold
# test_mode and stay plain.
set shift_enable [[[$block findInst u_tile0] findITerm scan_en] getNet]
puts "scan: [swap_scan_flops [$shift_enable getName] {u_tap.*}] flops swapped to scan flops"

# Centre fence
# Every cell of the netlist stays in the ring of the centre around the SRAM block, so that the
# scan chains can walk the ring without a long hop. Cells that repair and the clock tree add later
# may also go into the channels, the tile gaps and the block's pin channels.
set sram_boxes [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master isBlock] && [$master getName] ne "dtf_tile" ? [$inst getBBox] : [continue]}
}]
set halo [expr {round($macro_halo * $dbu)}]
set block_west [expr {[tcl::mathfunc::min {*}[lmap box $sram_boxes { $box xMin }]] - $halo}]
set block_east [expr {[tcl::mathfunc::max {*}[lmap box $sram_boxes { $box xMax }]] + $halo}]
set block_south [expr {[tcl::mathfunc::min {*}[lmap box $sram_boxes { $box yMin }]] - $halo}]
set block_north [expr {[tcl::mathfunc::max {*}[lmap box $sram_boxes { $box yMax }]] + $halo}]
set ring_west [expr {round($centre_x * $dbu)}]
set ring_east [expr {round($centre_east * $dbu)}]
set ring_south [expr {round($core_margin * $dbu)}]
set ring_north [expr {round(($die_height - $core_margin) * $dbu)}]

set centre [odb::dbRegion_create $block centre]
$centre setRegionType INCLUSIVE
odb::dbBox_create $centre $ring_west $ring_south $block_west $ring_north
odb::dbBox_create $centre $block_east $ring_south $ring_east $ring_north
odb::dbBox_create $centre $block_west $block_north $block_east $ring_north
odb::dbBox_create $centre $block_west $ring_south $block_east $block_south
set members [odb::dbGroup_create $centre centre]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} { $members addInst $inst }
}

source flow/top/pdn.tcl

check_macros {R0 MY}
check_supplies

file mkdir $build/floorplan
write_db $build/floorplan/dtf_top.odb
write_def $build/floorplan/dtf_top.def
