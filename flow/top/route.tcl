# Engine top global and detailed route
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
source flow/top/fence.tcl

set out $build/route
file mkdir $out

read_db $build/cts/dtf_top.odb
set ::clock_tree_built 1
set scenes [read_modes $sdc_dir $modes]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL*}
source flow/common/power_test.tcl

# Global route
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment $routing_layers 0.3
global_route -congestion_report_file $out/congestion.rpt -verbose

# No repair on global routes
# Repair here buffered nets into and over the tiles that no limit asks to sharpen, and its reroute
# overflowed. The last misses are taken by the ECO stage on the routed wires instead.
estimate_parasitics -global_routing
report_modes $scenes $out
puts "antennas at global route: [check_antennas]"

# Detailed route
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set report [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations} { error "detailed route left $violations violations, listed in $out/drc.rpt" }
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} { error "$antennas antenna violations, listed in $out/antenna.rpt" }
puts "route: no router violations, no antenna violations"

write_db $out/dtf_top.odb
write_def $out/dtf_top.def
