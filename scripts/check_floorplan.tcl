# Floorplan and scan targets of the fitter tile, on its floorplan and placed DEF
package require json
source flow/tile/settings.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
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
  string match TAPCELL* [[$inst getMaster] getName]
}

# Outline
set height [microns [expr {[$die yMax] - [$die yMin]}]]
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set square_margins [expr {[tcl::mathfunc::max {*}$margins] - [tcl::mathfunc::min {*}$margins] < 0.001}]
result outline [expr {abs($height - $die_height) < 0.001 && $square_margins}] \
  [format "die %.3f x %.3f um, core margins %s um" [microns [expr {[$die xMax] - [$die xMin]}]] $height $margins]

# Utilization of the cells, without taps, over the core
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[physical $inst]} continue
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {$cell_area / $core_area}]
if {$::env(CHECK_STAGE) eq "floorplan"} {
  result utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
    [format "%.1f%% of the core at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  puts [format "%-14s info  %.1f%% of the core after placement and repair" utilization [expr {100 * $utilization}]]
}
result vt_mix [expr {$slvt <= 0.32 * $cells}] [format "%d of %d cells SLVT (%.1f%%, at most 32%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Keep-outs: nothing between the core and the die edge
set outside {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
result keep_outs [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 4]"

# Pin sides and layers
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [expr {[string match {res_*} $name] || $name eq "seed_credit" || [string match {scan_out*} $name] ? "north" : "south"}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set y [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
      set on_edge [expr {$side eq "south" ? [$box yMin] == $y : [$box yMax] == $y}]
      if {!$on_edge || [[$box getTechLayer] getName] ne $pin_layer} { lappend misplaced "$name ($side)" }
    }
  }
  if {![llength [$bterm getBPins]]} { lappend misplaced "$name (unplaced)" }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Macros keep R0 or MY, since their pins are all on one side
set turned {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni {R0 MY}} { lappend turned [$inst getName] }
}
result macro_orient [expr {![llength $turned]}] "$macros macros, [llength $turned] turned"

# Routing layers: pins and supply wires stay at or under the locked top layer
set limits [open signoff/dtf_tile.limits.toml]
regexp -line {^top_layer\s*=\s*"(M\d)"} [read $limits] -> top_layer
close $limits
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { lappend above "[$net getName] [$layer getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above "[$bterm getName] pin" }
    }
  }
}
set flow_top [lindex [split $routing_layers -] end]
set flow_level [[[[ord::get_db] getTech] findLayer $flow_top] getRoutingLevel]
result layers [expr {![llength $above] && $flow_level <= $top_level}] \
  "flow routes $routing_layers, [llength $above] shapes above $top_layer, straps on $strap_layer"

if {$::env(CHECK_STAGE) eq "place"} {
  # Pins that a net reaches with its own value, through repair buffers and inverter pairs
  proc sinks {net {inverted 0} {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$depth < 8 && ([string match BUF* $master] || [string match INV* $master])} {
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

  set file [open $::env(CHECK_CHAINS)]
  set definition [json::json2dict [read $file]]
  close $file
  set chains [dict get $definition chains]
  set lengths {}
  set broken {}
  set longest_hop 0.0
  set on_chain {}
  foreach chain $chains {
    set elements [lmap element [dict get $chain elements] { dict get $element instance }]
    lappend lengths [llength $elements]
    set net [[$block findBTerm [dict get $chain scan_in]] getNet]
    set previous {}
    foreach name $elements {
      set name [string map {\[ \\[ \] \\]} $name]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { lappend broken "$name missing"; break }
      if {"$name/SI" ni [sinks $net]} { lappend broken "$name/SI" }
      set box [$inst getBBox]
      set centre [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {[llength $previous]} {
        set hop [expr {abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1])}]
        set longest_hop [expr {max($longest_hop, $hop)}]
      }
      set previous $centre
      set net [[$inst findITerm QN] getNet]
      dict set on_chain $name 1
    }
    set lockup [$block findInst [dict get $chain lockup]]
    if {$lockup eq "NULL" || [[$lockup getMaster] getName] ne "DLLx1_ASAP7_75t_R"} {
      lappend broken "lockup [dict get $chain lockup]"
    } else {
      if {"[$lockup getName]/D" ni [sinks $net]} { lappend broken "[$lockup getName]/D" }
      if {[dict get $chain scan_out] ni [sinks [[$lockup findITerm Q] getNet]]} { lappend broken [dict get $chain scan_out] }
    }
  }
  set unchained {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result chains [expr {[llength $chains] == $chain_count && ![llength $broken] && ![llength $unchained]}] \
    "[llength $chains] chains, [llength $broken] broken links [lrange $broken 0 3], [llength $unchained] scan flops off every chain"
  result balance [expr {$shortest >= 0.95 * $longest}] "lengths $lengths, within 5% of the longest"
  result hops [expr {$longest_hop <= $max_hop}] [format "longest flop-to-flop hop %.1f um, at most %.0f" $longest_hop $max_hop]
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
