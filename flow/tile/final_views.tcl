# Routed fitter tile views for the top: abstract LEF and a timing model for one corner
# One corner a session, because with several loaded every model takes the slow clock-to-output.
# The SDC holds the clock alone, so the models carry no port driver or load of their own.
set corner $::env(VIEW_CORNER)
set library_corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source flow/common/libraries.tcl
source flow/tile/settings.tcl

set out $build/final/views
file mkdir $out

read_db $build/final/dtf_tile.odb
read_sdc $sdc_dir/views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/dtf_tile.spef

write_timing_model -corner $corner -library_name dtf_tile_$corner $out/dtf_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/dtf_tile.lef
}
