# Power estimate of a saved stage at the typical corner, from a workload's port activity
# POWER_DB names the database, POWER_SDC the func constraints, POWER_VCD the ports' dump and
# POWER_SCOPE the design's scope in it. POWER_SPEF, if set, gives extracted wires; else the wires
# are estimated from global routes where the database has them, or from placement.
set library_corners {typical TT}
source flow/common/libraries.tcl

# The top's SRAMs and tiles, with the tile's views in POWER_TILE_VIEWS
if {[info exists ::env(POWER_TILE_VIEWS)]} {
  foreach sram {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$sram.lef
    read_liberty -corner typical $platform/lib/NLDM/$sram.lib
  }
  read_lef $::env(POWER_TILE_VIEWS)/dtf_tile.lef
  read_liberty -corner typical $::env(POWER_TILE_VIEWS)/dtf_tile_typical.lib
}

read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
  set wires "extracted"
} elseif {[info exists ::env(POWER_GLOBAL_ROUTE)]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

report_power_profile -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE)
puts "power estimate on $wires wires"
report_power -corner typical -digits 5
report_power -corner typical -instances [get_cells *] -format json > $::env(POWER_OUT)
