# Placed timing of the tile in every sign-off mode
source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl

set out build/tile/report
file mkdir $out

read_db build/tile/place/dtf_tile.odb
set scenes [read_modes constraints/tile $modes]
source $platform/setRC.tcl
estimate_parasitics -placement

report_modes $scenes $out
check_modes $scenes
