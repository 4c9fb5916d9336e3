# Engine top, power-recovered implementation at 800 MHz: settings that differ from the released
# grade, by stage

# Placement
# The part keeps the released top's 66 spare groups.
set spare_group_count 66

# Placement and every repair price the power of the workload's port activity, one percent of power
# against two percent of area.
set power_test_vcd build/activity/top_ports.vcd
set power_test_scope dtf_tb/dut
set area_per_power 2

# Clock trees
# Leaf clusters of up to 48 flops within 50 um, on buffers of x4 to x8
set clock_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set clock_tree_options {-sink_clustering_size 48 -sink_clustering_max_diameter 50}

# The scan enable tree keeps the sizes that the tree builder gives it.
set enable_tree_fixed 1

# ECO on the routed wires
# Hold is padded to 14 ps. Flat timing counts the stream inputs from a reference 9.8 ps earlier
# than the top's own, and the first routed top read hold -1.4 ps there (hit2_data into the hit
# tables' write data) where the top alone read about +8 ps.
set eco_hold_margin 14

