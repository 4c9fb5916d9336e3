# Fitter tile floorplan: outline, pins, taps, scan flops, power grid
source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan_swap.tcl

read_verilog $build/synth/dtf_tile.v
link_design dtf_tile
read_constraints $sdc_dir/tile.sdc
source $platform/setRC.tcl

# Outline
# The outline is fixed at RTL freeze, so that a netlist change moves no pin or strap of the top. The
# cells' share of the core is printed against the 58% start of the specification.
set cell_area [area_with_scan]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin}]
puts [format "outline: %.1f um2 of cells, die %.3f x %.3f um, %.1f%% of the core" \
  $cell_area $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

source flow/tile/pins.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Scan flops
puts "scan: [swap_scan_flops scan_en] flops swapped to scan flops"

source flow/tile/pdn.tcl

check_macros {}
check_supplies

file mkdir $build/floorplan
write_db $build/floorplan/dtf_tile.odb
write_def $build/floorplan/dtf_tile.def
