# Engine top ECO on the routed wires: setup and hold repair on extracted parasitics
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
source flow/top/fence.tcl

set out $build/eco
file mkdir $out

read_db $build/route/dtf_top.odb
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL*}
set block [ord::get_db_block]

# Timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
set ::clock_tree_built 1
set scenes [read_modes $sdc_dir $modes]
read_spef $out/routed.spef
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
source flow/common/power_test.tcl
file mkdir $out/before
report_modes $scenes $out/before

# Pins of each net with their cells' places
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Rounds of repair and routing
# The nets that a round changes are routed again, and their new wires can miss what the repair
# counted on (a hit-table read into a seed sender read +8 ps before the first round and -84 ps on
# its new wires). Each round therefore ends with a fresh extraction, and another round follows
# while any mode misses setup or hold on it, three rounds at most.
set round 0
set missed 1
while {$missed && $round < 3} {
  incr round
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]

  # Repair
  # Slew is repaired first on the extracted wires, since the placement's estimate of a long net
  # can fall short of its route (the scan enable's 235 um from its port once read 337 ps against
  # 320). New nets have no parasitics until the next extraction, so the repairs keep a margin. Setup
  # keeps 30 ps, because the tile's timing view folds its inner clock and data delays into one arc
  # that the derates don't reach, and flat timing read paths into the far tiles 17 ps worse.
  # A later round mends only the endpoints that miss, with no slew repair and no setup margin, so
  # that it changes few nets: a second round of the full repair once rebuffered 3,267 nets and
  # left setup at -368 ps.
  global_route -start_incremental
  if {$round == 1} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 30
  } else {
    repair_timing -setup -setup_margin 0
  }
  if {![info exists eco_hold_margin]} { set eco_hold_margin 8 }
  repair_timing -hold -hold_margin $eco_hold_margin

  # Legal places for new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  join_centre
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  # Wires of every net whose pins changed or moved are routed again
  set rerouted 0
  set pins_after [net_pins]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] new cells, $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $out/congestion.rpt

  lassign [split $routing_layers -] bottom_layer top_layer
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations} { error "detailed route left $violations violations, listed in $out/drc.rpt" }
  set antennas [check_antennas -report_file $out/antenna.rpt]
  if {$antennas} { error "$antennas antenna violations, listed in $out/antenna.rpt" }
  puts "route: no router violations, no antenna violations"

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/routed.spef
  read_spef $out/routed.spef
  file mkdir $out/round_$round
  report_modes $scenes $out/round_$round
  set missed 0
  dict for {mode corners} $scenes {
    if {[worst_slack -max -scene [dict get $corners slow]] < 0 || [worst_slack -min -scene [dict get $corners fast]] < 0} {
      set missed 1
    }
  }
  puts "eco: round $round [expr {$missed ? "leaves a miss" : "meets setup and hold in every mode"}]"
}

write_db $out/dtf_top.odb
write_def $out/dtf_top.def
