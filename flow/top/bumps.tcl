# Bump feed points of the top for sign-off, written to signoff/dtf_top.bumps.toml
# VDD bumps lie at (25 + 50i, 25 + 50j) um and VSS bumps 25 um further east in the same rows, so
# that both rails have a row 6 um from the hit tables, the densest power of the die. Each bump feeds
# the M9 strap of its net through a 16 um pad, so it gives five points along that strap, 4 um apart.
read_db build/top/floorplan/dtf_top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc on_strap {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} { return 1 }
    }
  }
  return 0
}

set lines {}
foreach {net first_x} {VDD 25.0 VSS 50.0} {
  set points {}
  for {set x $first_x} {$x < $width - 8.0} {set x [expr {$x + 50.0}]} {
    for {set y 25.0} {$y < $height - 8.0} {set y [expr {$y + 50.0}]} {
      foreach step {-8 -4 0 4 8} {
        set point_y [expr {$y + $step}]
        if {![on_strap $net $x $point_y]} { error "no $net strap on M9 at ($x, $point_y)" }
        lappend points [format {["M9", %.1f, %.1f]} $x $point_y]
      }
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: [expr {[llength $points] / 5}] $net bumps"
}

set out [open signoff/dtf_top.bumps.toml w]
puts $out "# Bump feed points of the top, written by flow/top/bumps.tcl from the floorplan ([format %.3f $width] x [format %.3f $height] um)"
puts $out "\[power\]"
puts $out [join $lines \n]
close $out
