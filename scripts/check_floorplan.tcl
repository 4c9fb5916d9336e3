# Floorplan and scan targets of one level, on its floorplan, placed or final DEF
package require json
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
source flow/$level/settings.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "top"} {
  foreach sram {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$sram.lef
  }
  read_lef $tile_views/dtf_tile.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed text} {
  global failures
  puts [format "%-14s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} { incr failures }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc physical {inst} {
  regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]
}

# Whether the middle of a box lies in one of the boxes
proc inside {box boxes} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach other $boxes {
    if {$x >= [$other xMin] && $x <= [$other xMax] && $y >= [$other yMin] && $y <= [$other yMax]} { return 1 }
  }
  return 0
}

# Instance of a chain element, whose name the chain file may give with or without escapes
proc chain_inst {name} {
  set plain [string map {\\ {}} $name]
  foreach candidate [list $name $plain [string map {\[ \\[ \] \\]} $plain]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  return NULL
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set tiles [lmap inst $macros { expr {[[$inst getMaster] getName] eq "dtf_tile" ? $inst : [continue]} }]
set srams [lmap inst $macros { expr {[[$inst getMaster] getName] ne "dtf_tile" ? $inst : [continue]} }]

# Outline
set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set square_margins [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] < 0.001}]
if {$level eq "tile"} {
  result outline [expr {abs($height - $die_height) < 0.001 && $square_margins}] \
    [format "die %.3f x %.3f um, core margins %s um" $width $height $margins]
} else {
  # The strip: the tile row between two channels, and the aspect ratio of the die
  set tile_south [microns [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] yMin }]]]
  set tile_north [microns [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMax }]]]
  set south_channel [expr {$tile_south - [microns [$die yMin]]}]
  set north_channel [expr {[microns [$die yMax]] - $tile_north}]
  set aspect [expr {$width / $height}]
  set in_ratio [expr {abs($aspect / $aspect_ratio - 1) <= $aspect_tolerance}]
  result outline [expr {$square_margins && $in_ratio && max($south_channel, $north_channel) <= $channel}] \
    [format "die %.3f x %.3f um, aspect %.2f:1 (%.0f:1 within %.0f%%), channels %.2f and %.2f um (at most %.0f)%s" \
      $width $height $aspect $aspect_ratio [expr {100 * $aspect_tolerance}] $south_channel $north_channel $channel \
      [expr {$square_margins ? "" : ", core margins $margins um"}]]

  # Tiles in one row, four on each side of the SRAM block
  set sram_west [microns [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] xMin }]]]
  set sram_east [microns [tcl::mathfunc::max {*}[lmap sram $srams { [$sram getBBox] xMax }]]]
  set west_tiles [llength [lmap tile $tiles { expr {[microns [[$tile getBBox] xMax]] < $sram_west ? $tile : [continue]} }]]
  set east_tiles [llength [lmap tile $tiles { expr {[microns [[$tile getBBox] xMin]] > $sram_east ? $tile : [continue]} }]]
  set row_ys [lsort -unique [lmap tile $tiles { [$tile getBBox] yMin }]]
  result tile_row [expr {[llength $tiles] == 8 && $west_tiles == 4 && $east_tiles == 4 && [llength $row_ys] == 1}] \
    "[llength $tiles] tiles, $west_tiles west and $east_tiles east of the SRAM block, [llength $row_ys] rows"
}

# Utilization of the cells, without taps and fillers
# The tile counts its whole core, the top the centre region around the SRAM block.
set cell_area 0.0
set cells 0
array set flavor_cells {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $inst] || [$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} { incr flavor_cells($flavor) }
}
set slvt $flavor_cells(SL)
if {$level eq "tile"} {
  set target $target_utilization
  set area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
} else {
  set target $centre_utilization
  set region [$block findRegion centre]
  set centre_boxes [expr {$region eq "NULL" ? {} : [$region getBoundaries]}]
  set area 0.0
  foreach box $centre_boxes {
    set area [expr {$area + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
if {$area <= 0} {
  result utilization 0 "no area to count against"
} elseif {$stage eq "floorplan"} {
  set utilization [expr {$cell_area / $area}]
  result utilization [expr {abs($utilization - $target) <= 0.01}] \
    [format "%.1f%% of %.0f um2 at the floorplan, target %.0f%%" [expr {100 * $utilization}] $area [expr {100 * $target}]]
} else {
  set when [dict get {place "after placement and repair" final "in the final layout"} $stage]
  puts [format "%-14s info  %.1f%% of %.0f um2 %s, %.0f%% at the floorplan" utilization [expr {100 * $cell_area / $area}] \
    $area $when [expr {100 * $target}]]
}
result vt_mix [expr {$cells > 0 && $slvt <= 0.32 * $cells}] \
  [format "%d of %d cells SLVT (%.1f%%, at most 32%%), RVT %.1f%%, LVT %.1f%%" $slvt $cells \
  [expr {$cells ? 100.0 * $slvt / $cells : 0}] [expr {$cells ? 100.0 * $flavor_cells(R) / $cells : 0}] \
  [expr {$cells ? 100.0 * $flavor_cells(L) / $cells : 0}]]

# Keep-outs
# Nothing lies between the core and the die edge. At the top, the channels and the tile gaps hold
# buffers and inverters only, and the tie cells of the tiles' strapped pins, so every other cell
# lies in the centre region.
set outside {}
set astray {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {$level eq "top" && $stage ne "floorplan"} {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $inst] || [regexp {^(BUF|INV|HB|TIE)} [$master getName]]} continue
    if {![inside $box $centre_boxes]} { lappend astray [$inst getName] }
  }
}
set text "[llength $outside] cells outside the core [lrange $outside 0 4]"
if {$level eq "top" && $stage ne "floorplan"} {
  append text ", [llength $astray] cells other than buffers outside the centre [lrange $astray 0 4]"
}
result keep_outs [expr {![llength $outside] && ![llength $astray]}] $text

# Pin sides and layers
proc pin_side {level name} {
  if {$level eq "tile"} {
    return [expr {[string match {res_*} $name] || $name eq "seed_credit" || [string match {scan_out*} $name] ? "north" : "south"}]
  }
  if {[regexp {^(hit[0-3]_|strip_|clk$|rst_n$)} $name]} { return south }
  if {[string match cand_* $name]} { return north }
  return west
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $level $name]
  set layer [expr {$level eq "tile" ? $pin_layer : ($side eq "west" ? "M4" : "M5")}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      switch $side {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      }
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer} { lappend misplaced "$name ($side)" }
    }
  }
  if {![llength [$bterm getBPins]]} { lappend misplaced "$name (unplaced)" }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Macros keep R0 or MY, since the SRAMs' pins are all on their west edge, and the tiles keep R0
set turned {}
foreach inst $macros {
  set allowed [expr {[[$inst getMaster] getName] eq "dtf_tile" ? {R0} : {R0 MY}}]
  if {[$inst getOrient] ni $allowed} { lappend turned "[$inst getName] [$inst getOrient]" }
}
result macro_orient [expr {![llength $turned]}] "[llength $macros] macros, [llength $turned] turned [lrange $turned 0 3]"

# Routing layers
# Signals and pins stay at or under the locked top layer, supply wires at or under the supply layer.
set limits [open signoff/dtf_$level$grade_suffix.limits.toml]
set limit_text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(M\d)"} $limit_text -> top_layer
set supply_layer $top_layer
regexp -line {^top_supply_layer\s*=\s*"(M\d)"} $limit_text -> supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $supply_level} { lappend above "[$net getName] [$layer getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above "[$bterm getName] pin" }
    }
  }
}
set flow_top [lindex [split $routing_layers -] end]
set flow_level [[$tech findLayer $flow_top] getRoutingLevel]
result layers [expr {![llength $above] && $flow_level <= $top_level}] \
  "flow routes $routing_layers, [llength $above] shapes above $top_layer (supplies $supply_layer) [lrange $above 0 3]"

# Bumps of the top
# Every pair of bumps, whatever their nets, stands at least the bump pitch apart, every pad lies on
# the die, both rails have bumps, and each feed point of sign-off lies under a pad of its own net.
if {$level eq "top"} {
  set bumps {}
  set table [open $::env(CHECK_BUMPS)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line ,] net x y pad
    lappend bumps [list $net $x $y $pad]
  }
  close $table
  set closest Inf
  set outside 0
  set counts [dict create VDD 0 VSS 0]
  set die_width [microns [$die xMax]]
  set die_height [microns [$die yMax]]
  foreach bump $bumps {
    lassign $bump net x y pad
    dict incr counts $net
    if {$x - $pad / 2 < 0 || $y - $pad / 2 < 0 || $x + $pad / 2 > $die_width || $y + $pad / 2 > $die_height} { incr outside }
  }
  for {set first 0} {$first < [llength $bumps]} {incr first} {
    lassign [lindex $bumps $first] - x1 y1
    for {set second [expr {$first + 1}]} {$second < [llength $bumps]} {incr second} {
      lassign [lindex $bumps $second] - x2 y2
      set closest [expr {min($closest, hypot($x2 - $x1, $y2 - $y1))}]
    }
  }
  result bumps [expr {[llength $bumps] >= 2 && $closest >= $bump_pitch - 0.001 && !$outside && [dict get $counts VDD] && [dict get $counts VSS]}] \
    [format "%d VDD and %d VSS bumps, closest pair %.2f um apart (at least %.0f), %d pads off the die" \
      [dict get $counts VDD] [dict get $counts VSS] $closest $bump_pitch $outside]

  set sources [open $::env(CHECK_BUMP_SOURCES)]
  set source_text [read $sources]
  close $sources
  set points 0
  set stray {}
  foreach net {VDD VSS} {
    set start [string first "sources.$net = \[" $source_text]
    if {$start < 0} {
      lappend stray "no $net list"
      continue
    }
    set end [string first "\n\]" $source_text $start]
    set list [string range $source_text $start $end]
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
      incr points
      set under 0
      foreach bump $bumps {
        lassign $bump bump_net bump_x bump_y pad
        if {$bump_net eq $net && abs($x - $bump_x) <= $pad / 2 && abs($y - $bump_y) <= $pad / 2} { set under 1 }
      }
      if {!$under} { lappend stray "$net ($x, $y)" }
    }
  }
  result bump_joints [expr {$points > 0 && ![llength $stray]}] \
    "$points feed points, [llength $stray] outside the pads of their net [lrange $stray 0 3]"
}

# Scan chains, traced through the placed or final netlist from the chain file of the placement
if {$stage ne "floorplan"} {
  # Driver of a net ahead of any repair buffers
  proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} { return "" }
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Pins that a net reaches with its own value in shift, through repair buffers, inverter pairs and
  # AND gates whose other input is the shift enable
  proc sinks {net {inverted 0} {depth 0}} {
    global shift_enable
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gated 0
      if {[string match AND2* $master]} {
        set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
        set gated [expr {[$other getNet] ne "NULL" && [net_source [$other getNet]] eq $shift_enable}]
      }
      if {$depth < 64 && ([regexp {^(BUF|INV|HB)} $master] || $gated)} {
        set next [expr {[string match INV* $master] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[sinks [$output getNet] $next [expr {$depth + 1}]]
          }
        }
      } elseif {!$inverted} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {!$inverted} {
      foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
    }
    return $found
  }

  # Port that clocks a cell, through clock buffers and gates
  proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return "" }
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} { return "" }
      set net [$input getNet]
    }
    return ""
  }

  set shift_enable ""
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set shift_enable [net_source [[$inst findITerm SE] getNet]]
      break
    }
  }

  set file [open $::env(CHECK_CHAINS)]
  set definition [json::json2dict [read $file]]
  close $file
  set chains [dict get $definition chains]
  set lengths {}
  set broken {}
  set unlatched {}
  set longest_hop 0.0
  set on_chain {}
  foreach chain $chains {
    set elements [lmap element [dict get $chain elements] { dict get $element instance }]
    if {[dict exists $chain lockup]} { lappend elements [dict get $chain lockup] }
    set net [[$block findBTerm [dict get $chain scan_in]] getNet]
    set previous {}
    set previous_clock ""
    set latched 0
    set flops 0
    foreach name $elements {
      set inst [chain_inst $name]
      if {$inst eq "NULL"} { lappend broken "$name missing"; break }
      set cell [[$inst getMaster] getName]
      set clock [clock_source $inst]
      if {[string match DLL* $cell]} {
        if {$cell ne "DLLx1_ASAP7_75t_R"} { lappend broken "[$inst getName] is $cell" }
        if {"[$inst getName]/D" ni [sinks $net]} { lappend broken "[$inst getName]/D" }
        set net [[$inst findITerm Q] getNet]
        set latched 1
        continue
      }
      if {"[$inst getName]/SI" ni [sinks $net]} { lappend broken "[$inst getName]/SI" }
      if {$previous_clock ne "" && $clock ne $previous_clock && !$latched} { lappend unlatched [$inst getName] }
      set box [$inst getBBox]
      set centre [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {[llength $previous]} {
        set hop [expr {abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1])}]
        set longest_hop [expr {max($longest_hop, $hop)}]
      }
      set previous $centre
      set previous_clock $clock
      set latched 0
      incr flops
      set net [[$inst findITerm QN] getNet]
      dict set on_chain [$inst getName] 1
    }
    if {$net eq "NULL" || [dict get $chain scan_out] ni [sinks $net]} { lappend broken [dict get $chain scan_out] }
    if {$level eq "tile" && !$latched} { lappend broken "[dict get $chain scan_out] without a lockup latch" }
    lappend lengths $flops
  }
  set unchained {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result chains [expr {[llength $chains] == $chain_count && ![llength $broken] && ![llength $unchained] && ![llength $unlatched]}] \
    "[llength $chains] chains, [llength $broken] broken links [lrange $broken 0 3], [llength $unchained] scan flops off every chain, [llength $unlatched] clock changes without a lockup latch [lrange $unlatched 0 3]"
  result balance [expr {$shortest >= 0.95 * $longest}] "lengths $lengths, within 5% of the longest"
  result hops [expr {$longest_hop <= $max_hop}] [format "longest flop-to-flop hop %.1f um, at most %.0f" $longest_hop $max_hop]
}

# Spare cells
# Groups are found by their names (spare_NN_*). Each holds the same mix as the first, with every
# input on a tie cell's net, no output driving anything, and at the top every cell in the centre.
# After a metal-only change, a spare whose output drives one of the change's nets (CHECK_SPARE_NETS,
# a pattern such as eco1_*) is in use, and only the free ones must be tied off.
# Together they are the level's spare share of its planned size, within a quarter either way. The
# planned size counts synthesized cells, as the flow does when it sizes the groups, because repair
# and the clock tree add buffers later (about 40% more cells at the top).
if {$stage ne "floorplan"} {
  set limits [open signoff/dtf_$level$grade_suffix.limits.toml]
  regexp -line {^cells\s*=\s*(\d+)} [read $limits] -> planned_cells
  close $limits
  set spare_groups [dict create]
  set tied_off 1
  set driving {}
  set spare_astray {}
  set change_nets [expr {[info exists ::env(CHECK_SPARE_NETS)] ? $::env(CHECK_SPARE_NETS) : ""}]
  set in_use 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> group role]} continue
    set master [[$inst getMaster] getName]
    dict lappend spare_groups $group "$role $master"
    if {$level eq "top" && ![inside [$inst getBBox] $centre_boxes]} { lappend spare_astray [$inst getName] }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$change_nets ne "" && [$iterm isOutputSignal] && $net ne "NULL" && [string match $change_nets [$net getName]]} {
        set used 1
      }
    }
    if {$used} {
      incr in_use
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied_off 0 }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* $master]} {
        lappend driving "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set spare_count 0
  set mixed {}
  set first_mix [lsort [lindex [dict values $spare_groups] 0]]
  dict for {group members} $spare_groups {
    incr spare_count [llength $members]
    if {[lsort $members] ne $first_mix} { lappend mixed $group }
  }
  set share [expr {double($spare_count) / $planned_cells}]
  set in_share [expr {abs($share / $spare_share - 1) <= 0.25}]
  result spares [expr {[dict size $spare_groups] && $in_share && ![llength $mixed] && $tied_off && ![llength $driving] \
      && ![llength $spare_astray]}] \
    [format "%d groups, %d cells, %.2f%% of %d planned (%.0f%% within a quarter), %d groups off the first mix %s, %d cells in use by the change, inputs of the others %s, %d of their outputs in use %s%s" \
      [dict size $spare_groups] $spare_count [expr {100 * $share}] $planned_cells [expr {100 * $spare_share}] [llength $mixed] \
      [lrange $mixed 0 3] $in_use [expr {$tied_off ? "tied" : "not all tied"}] [llength $driving] [lrange $driving 0 3] \
      [expr {$level eq "top" ? ", [llength $spare_astray] cells outside the centre [lrange $spare_astray 0 3]" : ""}]]
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
