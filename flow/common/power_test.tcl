# Workload pricing for a grade that sets power_test_vcd
# Placement and repair then price the power that the workload's port activity gives, at
# area_per_power percent of area for each percent of power. The pricing ends with the session, so
# every stage that places or repairs sources this after its constraints.
if {[info exists power_test_vcd]} {
  source tools/layout_hooks.tcl
  price_workload_power $power_test_vcd $power_test_scope $area_per_power
}
