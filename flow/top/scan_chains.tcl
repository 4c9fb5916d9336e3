# Top scan chains stitched in placement order
# The core flops are walked in one serpentine around the SRAM block and cut into four chains of
# equal length. The AHB front end's flops run on hclk and join the walk in groups, each behind a
# negative-level lockup latch on clk and followed by one on hclk. The largest group ends the last
# chain, so scan_out[3] comes from an hclk flop. Each chain reaches its port through an AND gate
# with the shift enable.
source flow/common/scan_stitch.tcl

# Port that clocks a flop, through clock buffers and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}

# Ring around the SRAM block
# Every top flop lies in the ring of cells between the SRAM block and the centre's edges. The ring
# is walked clockwise in four parts: up the west side, east along the north band, down the east
# side and west along the south band, which take the corners. Each part is a serpentine of bands
# across the ring, with an even number of bands so that it ends on the side where it started:
# the outer edge for the sides and the block's edge for the bands, where the next part begins.
proc ring_geometry {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set srams {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "dtf_tile"} { lappend tiles [$inst getBBox] } else { lappend srams [$inst getBBox] }
  }
  set west [expr {[tcl::mathfunc::min {*}[lmap box $srams { $box xMin }]] / $dbu}]
  set east [expr {[tcl::mathfunc::max {*}[lmap box $srams { $box xMax }]] / $dbu}]
  set core [$block getCoreArea]
  dict create west $west east $east \
    south [expr {[tcl::mathfunc::min {*}[lmap box $srams { $box yMin }]] / $dbu}] \
    north [expr {[tcl::mathfunc::max {*}[lmap box $srams { $box yMax }]] / $dbu}] \
    left [expr {[tcl::mathfunc::max {*}[lmap box $tiles { expr {[$box xMax] / $dbu < $west ? [$box xMax] : [continue]} }]] / $dbu}] \
    right [expr {[tcl::mathfunc::min {*}[lmap box $tiles { expr {[$box xMin] / $dbu > $east ? [$box xMin] : [continue]} }]] / $dbu}] \
    bottom [expr {[$core yMin] / $dbu}] top [expr {[$core yMax] / $dbu}]
}

# Part of the ring, position along it and distance from the block
proc ring_position {ring x y} {
  dict with ring {
    if {$y >= $north} { return [list 1 [expr {$x - $left}] [expr {$y - $north}]] }
    if {$y < $south} { return [list 3 [expr {$right - $x}] [expr {$south - $y}]] }
    if {$x < $west} { return [list 0 [expr {$y - $south}] [expr {$west - $x}]] }
    return [list 2 [expr {$north - $y}] [expr {$x - $east}]]
  }
}

# Flops in walking order around the ring
proc ring_order {flops ring} {
  set lengths [dict with ring { list [expr {$north - $south}] [expr {$right - $left}] [expr {$north - $south}] [expr {$right - $left}] }]
  set depths [dict with ring { list [expr {$west - $left}] [expr {$top - $north}] [expr {$right - $east}] [expr {$south - $bottom}] }]
  set parts {{} {} {} {}}
  foreach flop $flops {
    set position [ring_position $ring {*}[flop_centre $flop]]
    lset parts [lindex $position 0] end+1 [list $flop {*}[lrange $position 1 2]]
  }
  set ordered {}
  foreach part {0 1 2 3} {
    set entries [lindex $parts $part]
    if {![llength $entries]} continue
    set length [lindex $lengths $part]
    set width [expr {max(1.0, sqrt(3.0 * $length * [lindex $depths $part] / [llength $entries]))}]
    set bands [expr {max(2, 2 * round($length / $width / 2))}]
    set outer_first [expr {$part % 2 == 0}]
    set keyed {}
    foreach entry $entries {
      lassign $entry flop s t
      set band [expr {min($bands - 1, max(0, int($s / $length * $bands)))}]
      set rising [expr {($band % 2 == 0) != $outer_first}]
      lappend keyed [list $band [expr {$rising ? $t : -$t}] $flop]
    }
    lappend ordered {*}[lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
  }
  return $ordered
}

proc distance {first second} {
  lassign [flop_centre $first] x0 y0
  lassign [flop_centre $second] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Long hops of a walk taken out by reversing a stretch of it next to each (2-opt)
# Bands of uneven density leave a few long hops, most often where a band crosses a sparse patch.
proc shorten_hops {walk max_hop} {
  set reach 300
  set last [expr {[llength $walk] - 1}]
  for {set index 0} {$index < $last} {incr index} {
    set here [lindex $walk $index]
    set next [lindex $walk $index+1]
    if {[distance $here $next] <= $max_hop} continue
    for {set other [expr {$index + 2}]} {$other <= min($last, $index + $reach)} {incr other} {
      if {[distance $here [lindex $walk $other]] > $max_hop} continue
      if {$other < $last && [distance $next [lindex $walk $other+1]] > $max_hop} continue
      set walk [lreplace $walk $index+1 $other {*}[lreverse [lrange $walk $index+1 $other]]]
      break
    }
    if {[distance $here [lindex $walk $index+1]] <= $max_hop} continue
    for {set other [expr {$index - 1}]} {$other >= max(0, $index - $reach)} {incr other -1} {
      if {[distance [lindex $walk $other] $here] > $max_hop} continue
      if {[distance [lindex $walk $other+1] $next] > $max_hop} continue
      set walk [lreplace $walk $other+1 $index {*}[lreverse [lrange $walk $other+1 $index]]]
      break
    }
  }
  return $walk
}

# Fabric flops in groups that lie within one hop of each other
proc fabric_groups {flops max_hop} {
  set groups {}
  set left $flops
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      set member [lindex $group $index]
      set far {}
      foreach flop $left {
        if {[distance $member $flop] <= $max_hop} { lappend group $flop } else { lappend far $flop }
      }
      set left $far
    }
    lappend groups $group
  }
  return $groups
}

# Walk through a group from the flop nearest the given one, always to the nearest flop left
proc nearest_walk {flops from} {
  set walk {}
  set here $from
  while {[llength $flops]} {
    set best 0
    set gap Inf
    set index 0
    foreach flop $flops {
      set hop [distance $here $flop]
      if {$hop < $gap} {
        set gap $hop
        set best $index
      }
      incr index
    }
    set here [lindex $flops $best]
    lappend walk $here
    set flops [lreplace $flops $best $best]
  }
  return $walk
}

proc stitch_top_chains {chain_count stitch_hop max_hop} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Scan flops by clock
  set core {}
  set fabric {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    switch [clock_port $inst] {
      clk { lappend core $inst }
      hclk { lappend fabric $inst }
      default { error "scan flop [$inst getName] is on no known clock" }
    }
  }
  set total [expr {[llength $core] + [llength $fabric]}]
  puts "scan: [llength $core] core and [llength $fabric] fabric flops"

  # Core flops in one walk around the ring
  set ordered [shorten_hops [ring_order $core [ring_geometry]] $stitch_hop]

  # Each group of fabric flops joins the walk at the core flop nearest to it, between two lockup
  # latches. The walk is turned to end at the largest group, which then ends the last chain.
  # Groups are cut at the stitch hop, not at the longest allowed one, because a group that spans
  # the west side's height would leave the walk far from where it joined.
  set inserts {}
  foreach group [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} [fabric_groups $fabric $stitch_hop]] {
    set best 0
    set gap Inf
    set index 0
    foreach flop $ordered {
      foreach member $group {
        set hop [distance $flop $member]
        if {$hop < $gap} {
          set gap $hop
          set best $index
        }
      }
      incr index
    }
    lappend inserts [list $best $group]
  }
  if {[llength $inserts]} {
    set turn [lindex $inserts 0 0]
    set ordered [concat [lrange $ordered $turn+1 end] [lrange $ordered 0 $turn]]
    set inserts [lmap insert $inserts {
      list [expr {([lindex $insert 0] - $turn - 1 + [llength $ordered]) % [llength $ordered]}] [lindex $insert 1]
    }]
  }
  # A synchronizer's first stage must drive no lockup latch, so where a group would follow one,
  # that flop trades places with the flop before it.
  foreach insert $inserts {
    set at [lindex $insert 0]
    if {$at > 0 && [string match {*.stage1*} [[lindex $ordered $at] getName]] &&
        ![string match {*.stage1*} [[lindex $ordered $at-1] getName]]} {
      set moved [lindex $ordered $at]
      lset ordered $at [lindex $ordered $at-1]
      lset ordered $at-1 $moved
      puts "scan: [$moved getName] moved back one place, ahead of a fabric group"
    }
  }

  set walk {}
  set index 0
  foreach flop $ordered {
    lappend walk $flop
    foreach insert $inserts {
      if {[lindex $insert 0] != $index} continue
      set group_walk [nearest_walk [lindex $insert 1] $flop]
      if {[llength $group_walk] > 1 && [string match {*.stage1*} [[lindex $group_walk end] getName]] &&
          ![string match {*.stage1*} [[lindex $group_walk end-1] getName]]} {
        set group_walk [concat [lrange $group_walk 0 end-2] [lindex $group_walk end] [lindex $group_walk end-1]]
      }
      lappend walk {lockup clk} {*}$group_walk
      if {$index != [llength $ordered] - 1} { lappend walk {lockup hclk} }
    }
    incr index
  }

  # Cuts into chains of equal length, moved ahead of any fabric group they would split
  set cuts {}
  set count 0
  set inside 0
  set index 0
  set next 1
  foreach element $walk {
    if {$element eq {lockup clk}} { set inside 1; set group_start $index }
    if {$element eq {lockup hclk}} { set inside 0 }
    if {[llength $element] == 1} {
      incr count
      if {$next < $chain_count && $count > $next * $total / $chain_count} {
        lappend cuts [expr {$inside ? $group_start : $index}]
        incr next
      }
    }
    incr index
  }
  lappend cuts [llength $walk]

  set chains {}
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set elements [lrange $walk $first [expr {[lindex $cuts $chain] - 1}]]
    set first [lindex $cuts $chain]

    # A chain never ends on a synchronizer's first stage
    if {[string match {*.stage1*} [[lindex $elements end] getName]]} {
      set elements [concat [lrange $elements 0 end-2] [lindex $elements end] [lindex $elements end-1]]
    }

    # Hops between consecutive flops
    set flops [lsearch -all -inline -not -glob $elements {lockup *}]
    set longest 0.0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set hop [distance [lindex $flops $index-1] [lindex $flops $index]]
      if {$hop > $longest} {
        set longest $hop
        set where [list {*}[flop_centre [lindex $flops $index-1]] {*}[flop_centre [lindex $flops $index]]]
      }
    }
    if {$longest > $max_hop} {
      error [format "chain %d has a hop of %.1f um, from (%.1f, %.1f) to (%.1f, %.1f)" $chain $longest {*}$where]
    }

    # Wire scan_in, the flops, the lockup latches and scan_out
    # A latch is clocked like the flop before it and placed on it.
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set listed {}
    set previous ""
    foreach element $elements {
      if {[llength $element] == 2} {
        set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_[llength $listed]_$chain"]
        [$lockup findITerm D] connect $net
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "[$lockup getName]_q"]
        [$lockup findITerm Q] connect $net
        lassign [flop_centre $previous] x y
        $lockup setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $lockup setPlacementStatus PLACED
        lappend listed $lockup
        continue
      }
      [$element findITerm SI] connect $net
      lappend listed $element
      set net [output_net $element QN]
      set previous $element
    }

    # The port takes the chain through a gate on the shift enable, as the tile chains do in the RTL.
    # Outside shift the port then stays low, so the last flop's functional fan-out never reaches
    # the west edge and needs no port budget.
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[[lindex $flops end] findITerm SE] getNet]
    [$gate findITerm Y] connect [port_net "scan_out\[$chain\]"]
    lassign [flop_centre [lindex $flops end]] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED

    set latches [expr {[llength $listed] - [llength $flops]}]
    lappend chains [dict create chain $chain elements $listed longest $longest]
    puts [format "chain %d: %d flops, %d lockup latches, longest hop %.1f um, ends on %s" $chain [llength $flops] \
      $latches $longest [clock_port [lindex $flops end]]]
  }
  return $chains
}

# Chain definitions for the tester and the shift simulation
# An SDFH flop drives the complement of what it took on QN, and a lockup latch passes its input as is.
proc write_top_chains {chains file_name} {
  set out [open $file_name w]
  puts $out "{\n  \"design\": \"[[ord::get_db_block] getName]\",\n  \"chains\": \["
  set chain_texts {}
  foreach chain $chains {
    set inversions 0
    set element_texts {}
    set flops 0
    foreach inst [dict get $chain elements] {
      set cell [[$inst getMaster] getName]
      if {[string match SDF* $cell]} {
        incr inversions
        incr flops
      }
      lappend element_texts [format {        {"instance": "%s", "cell": "%s", "inversions_from_scan_in": %d}} \
        [string map {\\ \\\\ \" \\\"} [$inst getName]] $cell $inversions]
    }
    set number [dict get $chain chain]
    lappend chain_texts [format "    {\n      \"scan_in\": \"scan_in\[%d\]\",\n      \"scan_out\": \"scan_out\[%d\]\",\n      \"length\": %d,\n      \"inverting\": %s,\n      \"elements\": \[\n%s\n      \]\n    }" \
      $number $number $flops [expr {$inversions % 2 ? "true" : "false"}] [join $element_texts ",\n"]]
  }
  puts $out "[join $chain_texts ",\n"]\n  \]\n}"
  close $out
}
