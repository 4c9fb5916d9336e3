# Top pins: streams south and candidates north of the centre, AHB, TAP and scan on the west edge

# Port names matching the patterns, buses in bit order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    if {![llength $bits]} { error "no port matches $pattern" }
    lappend names {*}[lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  }
  return $names
}

# Pins in a row along a horizontal edge, centred on the centre region, on M5 tracks
proc place_across {names y} {
  global centre_x centre_width edge_pin_pitch
  set track 0.048
  set pitch [expr {min($edge_pin_pitch, floor($centre_width / ([llength $names] + 1) / $track) * $track)}]
  set start [expr {$centre_x + ($centre_width - $pitch * ([llength $names] - 1)) / 2}]
  foreach name $names {
    set x [expr {0.012 + round(($start - 0.012) / $track) * $track}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

# Pins in a column along the west edge on M4 tracks, upwards or downwards from y
proc place_along {names y direction} {
  global side_pin_pitch
  set track 0.048
  foreach name $names {
    set y_track [expr {0.012 + round(($y - 0.012) / $track) * $track}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y_track] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $direction * $side_pin_pitch}]
  }
}

# South edge
# The clock enters at the middle. Layers 0 and 2 have their tables in the west half of the SRAM
# block and layers 1 and 3 in the east half, so their streams come in below them.
set stream_pins {}
foreach layer {0 2} {
  lappend stream_pins {*}[ports hit${layer}_valid hit${layer}_last hit${layer}_ready hit${layer}_data*]
}
lappend stream_pins {*}[ports rst_n clk strip_valid strip_last strip_ready strip_data*]
foreach layer {1 3} {
  lappend stream_pins {*}[ports hit${layer}_valid hit${layer}_last hit${layer}_ready hit${layer}_data*]
}
place_across $stream_pins 0

# North edge
place_across [ports cand_valid cand_ready cand_data*] $die_height

# West edge
# Inputs sit low on the edge, next to the south channel that carries them, and outputs sit high,
# next to the north channel. The tile chains come first on each side because they stop at the
# nearest tiles.
set tile_chains [lrange [ports scan_in*] 4 end]
set west_inputs [concat $tile_chains [ports scan_en] [lrange [ports scan_in*] 0 3] \
  [ports jtag_tck jtag_trst_n jtag_tms jtag_tdi] \
  [ports hclk hresetn ahb_hsel ahb_hready ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata*]]
place_along $west_inputs [expr {$core_margin + 0.5}] 1

set west_outputs [concat [lrange [ports scan_out*] 4 end] [lrange [ports scan_out*] 0 3] \
  [ports jtag_tdo jtag_tdo_en] [ports ahb_hreadyout ahb_hresp ahb_hrdata*]]
place_along $west_outputs [expr {$die_height - $core_margin - 0.5}] -1

# Every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}
