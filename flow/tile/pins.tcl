# Tile pins: inputs from the south channel, results north
# Seeds, config, clock and reset come up from the south channel and results leave by the north one.
# The clock pin sits at the middle of the south edge under the trunk, and the scan pins of chain i
# over the i-th quarter of the width, where that chain runs.

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
      unset -nocomplain index
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Pins in order along an edge, with anchored pins at their share of the width
proc place_edge {pins anchors edge} {
  global pin_layer
  set block [ord::get_db_block]
  set dbu [[ord::get_db] getDbuPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set left [expr {double([$core xMin]) / $dbu}]
  set width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
  set y [expr {$edge eq "south" ? double([$die yMin]) / $dbu : double([$die yMax]) / $dbu}]

  set ordered $pins
  set count [expr {[llength $pins] + [llength $anchors] / 2}]
  foreach {pin share} [lsort -stride 2 -index 1 -real $anchors] {
    set ordered [linsert $ordered [expr {int(round($share * $count))}] $pin]
  }

  # M5 tracks (offset 0.012, pitch 0.048), evenly spread and centred
  set track 0.048
  set pitch [expr {floor($width / ($count + 1) / $track) * $track}]
  set start [expr {$left + ($width - $pitch * ($count - 1)) / 2}]
  set index 0
  foreach pin $ordered {
    set x [expr {0.012 + round(($start + $index * $pitch - 0.012) / $track) * $track}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

proc chain_anchors {prefix} {
  global chain_count
  set anchors {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend anchors "$prefix\[$chain\]" [expr {($chain + 0.5) / $chain_count}]
  }
  return $anchors
}

set south_pins [concat [bus_bits cfg_data*] [bus_bits cfg_addr*] cfg_valid [bus_bits tile_id*] rst_n \
                  scan_en seed_valid [bus_bits seed_data*]]
place_edge $south_pins [concat clk 0.5 [chain_anchors scan_in]] south

set north_pins [concat [bus_bits res_data*] res_valid seed_credit]
place_edge $north_pins [chain_anchors scan_out] north
