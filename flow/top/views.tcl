# Kit cells, SRAMs and the hardened tile at both corners
source flow/common/libraries.tcl

# The SRAMs have a typical view only, which serves both corners.
set srams {fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
  foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    lappend library_files($corner) $platform/lib/NLDM/$sram.lib
  }
}

read_lef $tile_views/dtf_tile.lef
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_views/dtf_tile_$corner.lib
  lappend library_files($corner) $tile_views/dtf_tile_$corner.lib
}
