# Layout hooks for commands of the router's own, which the layout scripts call by these names

# Routing layers of one net, which the routers keep to as far as they can
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Opens, dead ends and rings in the wiring, by metal alone
proc wiring_faults {} {
  return [check_wiring]
}

# Placement and repair price the power of a workload, from a dump of its port activity
proc price_workload_power {vcd scope area_per_power} {
  set_power_test -input_vcd $vcd -scope $scope
  set_opt_config -area_per_power $area_per_power
}
