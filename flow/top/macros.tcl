# Tiles in one row, SRAM block in the centre, channels kept for buffers

# Tiles
# u_tile0 to u_tile3 lie west of the centre and u_tile4 to u_tile7 east of it, all in R0, so every
# tile has its inputs on the south channel and its results on the north one.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dtf_tile"} continue
  regexp {^u_tile(\d)$} [$inst getName] -> index
  place_macro -macro_name [$inst getName] -location [list [lindex $tile_xs $index] $tile_y] -orientation R0 -exact
}

# SRAM instance inside a wrapper
proc sram {wrapper} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match "$wrapper.*u_mem" [$inst getName]] ? [$inst getName] : [continue]}
  }]
  if {[llength $found] != 1} { error "SRAM of $wrapper: found [llength $found]" }
  return [lindex $found 0]
}

proc snap {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# SRAM rows
# The pins of every SRAM are on its west edge on M4, so a pair puts an MY macro west of an R0 one
# and their pins face each other across a shared channel. Rows start on multiples of 2.16 um, where
# the rows meet the M4 tracks that the pins lie on.
set hit_row_y [snap $sram_south_margin 2.16]
set hit_row_x [snap [expr {$centre_x + ($centre_width - $hit_row_width) / 2}] 0.054]
set list_row_y [snap [expr {$hit_row_y + 2 * $height_128x64 + 2 * $sram_row_gap}] 2.16]
set list_row_x [snap [expr {$centre_x + ($centre_width - $list_row_width) / 2}] 0.054]

# Hit tables along the south side, layers 0 and 2 west and layers 1 and 3 east
set pair_width [expr {2 * $width_128x64 + $hit_pin_channel}]
foreach {layer column row} {0 0 0 1 1 0 2 0 1 3 1 1} {
  set x [snap [expr {$hit_row_x + $column * ($pair_width + $sram_gap)}] 0.054]
  set y [snap [expr {$hit_row_y + $row * ($height_128x64 + $sram_row_gap)}] 2.16]
  place_macro -macro_name [sram u_hit_table_L${layer}a] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [sram u_hit_table_L${layer}b] -location [list [snap [expr {$x + $width_128x64 + $hit_pin_channel}] 0.054] $y] \
    -orientation R0 -exact
}

# Doublet and neighbor lists in one row north of them
# The layer-2/3 list has no partner and keeps a pin channel of its own on its west side.
set x $list_row_x
foreach {wrapper orientation width space} [list \
    u_doublet_list_01 MY $width_256x64 0 \
    u_doublet_list_12 R0 $width_256x64 $list_pin_channel \
    u_doublet_list_23 R0 $width_256x64 $list_pin_channel \
    u_neighbor_list_in MY $width_256x32 $sram_gap \
    u_neighbor_list_out R0 $width_256x32 $list_pin_channel] {
  set x [snap [expr {$x + $space}] 0.054]
  place_macro -macro_name [sram $wrapper] -location [list $x $list_row_y] -orientation $orientation -exact
  set x [expr {$x + $width}]
}

# Channels and tile gaps
# Soft blockages keep them for buffers.
foreach {x0 x1} [list 0 $centre_x $centre_east $die_width] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]]
  $blockage setSoft
}
