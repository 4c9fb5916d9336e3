# Picture of the placed top from its DEF
set platform $::env(PLATFORM_DIR)
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/tile/views"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}
read_lef $tile_views/dtf_tile.lef
read_def $::env(PICTURE_DEF)

# The grid's straps and pins on M5 to M9 would hide the cells, and display controls need the GUI,
# so the supply wiring is taken out of this session before the picture is drawn.
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  foreach wire [$supply getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$supply getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
save_image -resolution 0.2 $::env(PICTURE_PNG)
