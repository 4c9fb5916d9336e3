# Fitter tile views for the top: abstract LEF and a timing model for one corner
# Each corner is written in a session of its own, because with both loaded the fast model takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set library_corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source flow/common/libraries.tcl
source flow/tile/settings.tcl

read_db $build/place/dtf_tile.odb
read_sdc $sdc_dir/views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -corner $corner -library_name dtf_tile_$corner $build/views/dtf_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dtf_tile.lef
}
