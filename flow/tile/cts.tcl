# Fitter tile clock tree, hold and setup repair
source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl

set out $build/cts
file mkdir $out

read_db $build/place/dtf_tile.odb
read_constraints $sdc_dir/tile.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL*}
source flow/common/power_test.tcl

# Clock tree
# Clock wires are estimated with M5's resistance, near that of the upper layers that the clock routes
# take, because the platform's clock value of 51 ohm/um is nearly three times M5's. LVT buffers keep
# the insertion delay down without adding to the SLVT share. The skew bound keeps the tree from
# trading skew for setup slack, which the port registers and the top's hold budget cannot afford.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {![info exists clock_cells]} { set clock_cells {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} }
if {![info exists clock_root]} { set clock_root BUFx16f_ASAP7_75t_L }
if {![info exists clock_tree_options]} { set clock_tree_options {} }
set max_skew 20
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root -max_skew $max_skew {*}$clock_tree_options
report_cts -out_file $out/cts.rpt

# Scan enable tree
# Placement leaves scan_en with slew buffers strung up to ten deep across the tile, about 950 ps at
# the slow corner. They are taken out behind the port buffer and the tree builder puts a balanced
# tree of three levels in their place. Its nets then count as clock nets, which the repairs leave
# alone. An empty list would strip every buffer of the design, so it is never passed.
set block [ord::get_db_block]
set port_loads [[$block findNet scan_en] getITerms]
if {[llength $port_loads] != 1} { error "scan_en drives [llength $port_loads] pins, not its port buffer alone" }
set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set enable_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend enable_buffers [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $enable_buffers]} { remove_buffers {*}$enable_buffers }
clock_tree_synthesis -clk_nets [$enable_net getName] -buf_list {BUFx4_ASAP7_75t_R} -max_slew 120 -apply_ndr none \
  -no_timing
report_cts -out_file $out/scan_enable.rpt

# Port budgets count from the tree's mean arrival once it exists
set ::clock_tree_built 1
read_constraints $sdc_dir/tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Hold is closed with margin at the fast corner, because the top times the tile flat with its own
# wires around it and reads hold there 4 to 6 ps worse.
set setup_margin 10
set hold_margin 8
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
check_supplies

# Timing
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $out/hold_fast.rpt
report_design_area

write_db $out/dtf_tile.odb
write_def $out/dtf_tile.def
