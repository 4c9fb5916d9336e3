# Fitter tile global route, repair on routed wires, detailed route
source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl

set out $build/route
file mkdir $out

read_db $build/cts/dtf_tile.odb
set ::clock_tree_built 1
read_constraints $sdc_dir/tile.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL*}
source flow/common/power_test.tcl

# Global route
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment $routing_layers 0.3
global_route -congestion_report_file $out/congestion.rpt -verbose

# Repair on global routes
# The margins are smaller than after the tree, because the routes are known now. Hold keeps the
# top's flat-timing margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "antennas at global route: [check_antennas]"

# Detailed route
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set report [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations} { error "detailed route left $violations violations, listed in $out/drc.rpt" }
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} { error "$antennas antenna violations, listed in $out/antenna.rpt" }
puts "route: no router violations, no antenna violations"

write_db $out/dtf_tile.odb
write_def $out/dtf_tile.def

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $out/hold_fast.rpt
