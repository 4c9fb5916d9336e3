# Routed engine top views for the chip: abstract LEF and a timing model for one corner
# One corner a session, because with several loaded every model takes the slow clock-to-output.
# The SDC holds the clocks alone, so the models carry no port driver or load of their own.
set corner $::env(VIEW_CORNER)
set library_corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source flow/common/libraries.tcl
source flow/top/settings.tcl

# SRAMs and the routed tile at the same corner
# The SRAM views are typical only and serve every corner, so the models are estimates through them.
foreach sram {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
  read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
}
set tile_views $::env(TILE_VIEWS)
read_lef $tile_views/dtf_tile.lef
read_liberty -corner $corner $tile_views/dtf_tile_$corner.lib

set out $::env(VIEW_OUT)
file mkdir $out

set final $::env(VIEW_FINAL)
read_db $final/dtf_top.odb
read_sdc $sdc_dir/views.sdc
set_propagated_clock [all_clocks]
read_spef $final/dtf_top.spef

write_timing_model -corner $corner -library_name dtf_top_$corner $out/dtf_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/dtf_top.lef
}
