# Placed timing of the tile in every sign-off mode
source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl

set out $build/report
file mkdir $out

read_db $build/place/dtf_tile.odb
set scenes [read_modes $sdc_dir $modes]
source $platform/setRC.tcl
estimate_parasitics -placement

report_modes $scenes $out
check_modes $scenes
