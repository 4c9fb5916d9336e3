# Fitter tile, power-recovered implementation at 800 MHz: settings that differ from the released
# grade, by stage

# Placement
# A denser placement keeps the multipliers' wires short. Placement and every repair price the power
# of the workload's port activity, one percent of power against two percent of area.
set place_density 0.76
set power_test_vcd build/activity/tile_ports.vcd
set power_test_scope tile_unit_tb/dut
set area_per_power 2

# Clock tree
# Leaf clusters of up to 48 flops within 50 um, on x4 and x6 buffers
set clock_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_root BUFx12f_ASAP7_75t_L
set clock_tree_options {-sink_clustering_size 48 -sink_clustering_max_diameter 50}

