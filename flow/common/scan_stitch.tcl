# Scan chains stitched in placement order
# The scan flops are cut into equal columns from west to east, one chain per column, and each column
# is walked in a serpentine of horizontal strips from south to north. A negative-level lockup latch
# (DLLx1) ends each chain, so the next chain or the tester gets the data half a cycle later.

proc flop_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db] getDbuPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Port net of an output, freed from its tie cell
proc port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
  return $net
}

proc stitch_chains {flops chain_count max_hop} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db] getDbuPerMicron]
  set core [$block getCoreArea]
  set height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
  set bottom [expr {double([$core yMin]) / $dbu}]

  set placed [lsort -real -index 1 [lmap flop $flops { concat [list $flop] [flop_centre $flop] }]]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set column [lrange $placed $first $last]

    # Strip height that keeps the walk short for the column's width and flop count
    set xs [lmap entry $column { lindex $entry 1 }]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set strip [expr {sqrt(3.0 * $height * $width / [llength $column])}]
    set keyed {}
    foreach entry $column {
      lassign $entry flop x y
      set row [expr {int(($y - $bottom) / $strip)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop $x $y]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

    # Hops between consecutive flops
    set longest 0.0
    set previous {}
    foreach entry $ordered {
      lassign $entry - - flop x y
      if {[llength $previous]} {
        set hop [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        set longest [expr {max($longest, $hop)}]
      }
      set previous [list $x $y]
    }
    if {$longest > $max_hop} { error "chain $chain has a hop of [format %.1f $longest] um" }

    # Wire scan_in, the flops and the lockup latch to scan_out
    set elements [lmap entry $ordered { lindex $entry 2 }]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $elements {
      [$flop findITerm SI] connect $source
      set source [output_net $flop QN]
    }
    set last_flop [lindex $elements end]
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
    [$lockup findITerm D] connect $source
    [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
    [$lockup findITerm Q] connect [port_net "scan_out\[$chain\]"]
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $lockup setLocation [expr {[$pin_box xMin] - [[$lockup getMaster] getWidth] / 2}] \
      [expr {[$core yMax] - [[$lockup getMaster] getHeight]}]
    $lockup setPlacementStatus PLACED

    lappend chains [dict create chain $chain elements $elements lockup $lockup longest $longest]
    puts [format "chain %d: %d flops, longest hop %.1f um" $chain [llength $elements] $longest]
  }
  return $chains
}

# Chain definition for the tester and the shift simulation
# Every SDFH flop stores and drives the complement of SI on QN, so a bit inverts once per flop.
proc write_chains {chains file_name} {
  set out [open $file_name w]
  puts $out "{\n  \"design\": \"[[ord::get_db_block] getName]\",\n  \"chains\": \["
  set chain_texts {}
  foreach chain $chains {
    set elements [dict get $chain elements]
    set length [llength $elements]
    set position 0
    set element_texts {}
    foreach flop $elements {
      incr position
      lappend element_texts [format {        {"instance": "%s", "cell": "%s", "inversions_from_scan_in": %d}} \
        [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName] $position]
    }
    set number [dict get $chain chain]
    lappend chain_texts [format "    {\n      \"scan_in\": \"scan_in\[%d\]\",\n      \"scan_out\": \"scan_out\[%d\]\",\n      \"length\": %d,\n      \"lockup\": \"%s\",\n      \"inverting\": %s,\n      \"elements\": \[\n%s\n      \]\n    }" \
      $number $number $length [[dict get $chain lockup] getName] [expr {$length % 2 ? "true" : "false"}] [join $element_texts ",\n"]]
  }
  puts $out "[join $chain_texts ",\n"]\n  \]\n}"
  close $out
}
