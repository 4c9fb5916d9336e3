# Bump array of the top, written to signoff/dtf_top.bumps.toml for sign-off (a grade other than the
# released one writes it to its floorplan folder) and to the floorplan folder as a table for the checks
# The bumps form one array at 50 um pitch, centred on the die, with VDD and VSS in a checkerboard,
# so that no two bumps of any nets stand closer than 50 um. A pad is joined to every M9 strap of its
# own net that it covers, along the pad's length, and those joints are the feed points.
source flow/top/settings.tcl
read_db $build/floorplan/dtf_top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# Array
set columns [expr {int(floor(($width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

# M9 straps of each net, as x ranges with their y extent
foreach net {VDD VSS} {
  set straps($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

# Joints
# Points stand every 2 um along a strap, from 1 um inside the pad's south edge to 1 um inside its
# north edge, and only on straps that lie wholly under the pad.
set half [expr {$bump_pad / 2}]
set table [open $build/floorplan/dtf_top.bumps.csv w]
puts $table "net,x,y,pad,joints"
foreach net {VDD VSS} { set points($net) {} }
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set joints 0
    foreach strap $straps($net) {
      lassign $strap west east south north
      if {$west < $x - $half || $east > $x + $half} continue
      if {$south > $y - $half || $north < $y + $half} continue
      set strap_x [expr {($west + $east) / 2}]
      for {set point_y [expr {$y - $half + 1.0}]} {$point_y <= $y + $half - 1.0 + 1e-6} {set point_y [expr {$point_y + 2.0}]} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr joints
      }
    }
    if {$joints == 0} { error "no $net strap on M9 under the bump at ($x, $y)" }
    puts $table [format "%s,%.3f,%.3f,%.1f,%d" $net $x $y $bump_pad $joints]
  }
}
close $table

set out [open $bumps_file w]
puts $out "# Bump feed points of the top, written by flow/top/bumps.tcl from the floorplan ([format %.3f $width] x [format %.3f $height] um)"
puts $out "# $columns x $rows bumps at [format %.0f $bump_pitch] um pitch from ([format %.3f $first_x], [format %.3f $first_y]) um, VDD where column plus row is even"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[\n  [join $points($net) ",\n  "]\n\]"
}
close $out
foreach net {VDD VSS} {
  puts "bumps: $net [llength $points($net)] joints"
}
puts "bumps: $columns x $rows at $bump_pitch um from ([format %.3f $first_x], [format %.3f $first_y]) um"
