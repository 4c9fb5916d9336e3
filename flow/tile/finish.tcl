# Fitter tile fill, final database, netlist, parasitics and timing in every mode
source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl

set out $build/final
file mkdir $out

read_db $build/route/dtf_tile.odb
source $platform/setRC.tcl

# Fill
# Plain fillers only. Decap cells put in after routing carry M1 that can sit too close to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies

# Final views of the layout, written before extraction, which drops the router's patches
write_db $out/dtf_tile.odb
write_def $out/dtf_tile.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out/dtf_tile.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/dtf_tile.spef

# Timing in every mode
# The parasitics are read once every mode has its scenes, so that each scene takes them.
set ::clock_tree_built 1
set scenes [read_modes $sdc_dir $modes]
read_spef $out/dtf_tile.spef
set_propagated_clock [all_clocks]
report_modes $scenes $out
check_modes $scenes
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
