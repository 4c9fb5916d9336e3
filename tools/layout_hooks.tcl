# Layout hooks for commands of the router's own, which the layout scripts call by these names

# Routing layers of one net, which the routers keep to as far as they can
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Opens, dead ends and rings in the wiring, by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
