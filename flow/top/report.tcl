# Placed timing of every mode, chain hops and channel congestion of the top
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
source flow/top/scan_chains.tcl

set out $build/report
file mkdir $out

read_db $build/place/dtf_top.odb
set scenes [read_modes $sdc_dir $modes]
source $platform/setRC.tcl
estimate_parasitics -placement

# Timing
# Setup at the slow corner and hold at the fast one, on placement parasitics with ideal clocks.
report_modes $scenes $out
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt
set report [open $out/electrical.rpt]
puts "electrical: [regexp -all {VIOLATED} [read $report]] pins over their slew or capacitance limit"
close $report

# Cells and area, taps left out
set cells 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "cells: %d top cells, %.0f um2" $cells $area]

# Scan hops on the legal placement
# The chains were stitched on the first placement, so the hops are measured again after repair,
# through the buffers and inverter pairs that repair put on the nets between them.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* $cell]) || ($pin eq "D" && [string match DLL* $cell])} { return $inst }
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set block [ord::get_db_block]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set flops 0
  set longest 0.0
  while {[set next [scan_successor $net]] ne ""} {
    if {[string match DLL* [[$next getMaster] getName]]} {
      set net [[$next findITerm Q] getNet]
      continue
    }
    if {$previous ne ""} { set longest [expr {max($longest, [distance $previous $next])}] }
    set previous $next
    incr flops
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $flops
  puts [format "scan chain %d: %d flops, longest hop %.1f um" $chain $flops $longest]
  if {$longest > $max_hop} { error "scan chain $chain has a hop of [format %.1f $longest] um" }
}
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
puts [format "scan: shortest chain %.2f%% below the longest" $spread]
if {$spread > 5.0} { error "scan chains differ by more than 5%" }

# Channel congestion
# Every net that leaves or enters the centre along a channel crosses the channel's mouth next to
# the centre. The share of the horizontal tracks that such crossings take is counted on M2, M4 and
# M6 from the global routes.
file delete -force $out/congestion.rpt
set_global_routing_layer_adjustment M2-M7 0.1
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
set congested 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  set congested [regexp -all {violation type} [read $report]]
  close $report
}
puts "global route: $congested congested gcells"
set dbu [$block getDbUnitsPerMicron]
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "dtf_tile" ? [$inst getBBox] : [continue]} }]
set tile_south [tcl::mathfunc::min {*}[lmap box $tiles { $box yMin }]]
set tile_north [tcl::mathfunc::max {*}[lmap box $tiles { $box yMax }]]
set srams [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master isBlock] && [$master getName] ne "dtf_tile" ? [$inst getBBox] : [continue]}
}]
set sram_west [tcl::mathfunc::min {*}[lmap box $srams { $box xMin }]]
set centre_west [tcl::mathfunc::max {*}[lmap box $tiles { expr {[$box xMax] < $sram_west ? [$box xMax] : [continue]} }]]
set centre_east [tcl::mathfunc::min {*}[lmap box $tiles { expr {[$box xMin] > $sram_west ? [$box xMin] : [continue]} }]]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

set worst 0.0
foreach {name x y0 y1} [list \
    "south-west" [expr {$centre_west - 1}] [$die yMin] $tile_south \
    "north-west" [expr {$centre_west - 1}] $tile_north [$die yMax] \
    "south-east" [expr {$centre_east + 1}] [$die yMin] $tile_south \
    "north-east" [expr {$centre_east + 1}] $tile_north [$die yMax]] {
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$layer ni {M2 M4 M6}} continue
      if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $y0 && [$box yMin] < $y1} { dict set seen $layer 1 }
    }
    foreach layer [dict keys $seen] { dict incr crossings $layer }
  }
  set line "channel $name mouth:"
  set used 0
  set tracks_m4_m6 0
  foreach layer {M2 M4 M6} {
    set pitch [[$tech findLayer $layer] getPitch]
    set tracks [expr {($y1 - $y0) / $pitch}]
    set count [expr {[dict exists $crossings $layer] ? [dict get $crossings $layer] : 0}]
    append line [format " %s %d of %d tracks (%.0f%%)" $layer $count $tracks [expr {100.0 * $count / $tracks}]]
    if {$layer ne "M2"} {
      incr used $count
      incr tracks_m4_m6 $tracks
    }
  }
  set share [expr {100.0 * $used / $tracks_m4_m6}]
  set worst [expr {max($worst, $share)}]
  puts [format "%s; M4 and M6 together %.0f%%" $line $share]
}
puts [format "channels: busiest mouth uses %.0f%% of its M4 and M6 tracks (aim below 65%%)" $worst]
