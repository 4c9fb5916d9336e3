# Fitter tile settings, by stage

# Floorplan
# The strip is 113 um high with a 12 um channel on each side, so the tile is 89.1 um (330 rows) high
# and its width follows from the cell area.
set die_height 89.1
set core_margin 1.08
set target_utilization 0.58
set pin_layer M5
set strap_layer M6

# Signals route on M2 to M6, since M1 holds the cells' own pins and the rails
set routing_layers M2-M6

# Placement
set place_density 0.68
set max_hop 40.0
set chain_count 4
