# Fitter tile placement: global placement, scan chains, repair, legal placement
source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan_stitch.tcl

read_db $build/floorplan/dtf_tile.odb
read_constraints $sdc_dir/tile.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL*}
source flow/common/power_test.tcl

global_placement -timing_driven -density $place_density -skip_io
source flow/common/spares.tcl

# Scan chains in placement order
set flops [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set chains [stitch_chains $flops $chain_count $max_hop]
file mkdir $build/place
write_chains $chains $build/place/dtf_tile.chains.json
global_connect

# Port buffers come after the chains, which replace the tie cells on scan_out
buffer_ports

# Repair on placement parasitics, both corners
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

check_macros {}
check_supplies
check_unconstrained

# Timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $build/place/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/place/hold_fast.rpt
report_design_area

write_db $build/place/dtf_tile.odb
write_def $build/place/dtf_tile.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place/dtf_tile.v

# Congestion probe on the saved placement
set_global_routing_layer_adjustment $routing_layers 0.3
global_route -allow_congestion -verbose -congestion_report_file $build/place/congestion.rpt
