# Spare cell groups for metal-only ECOs

# A group is a fixed mix of gates and one flop, in one row, with every input tied and every output
# open. The gates and the ties are dont_touch so that repair leaves them alone. The flop is not,
# because a dont_touch flop stops the tree builder, and its clock pin is tied so that no tree reaches
# it. Groups are fixed in place at once (FIRM, which the DEF writes as FIXED), so that later
# legalization moves the logic around them and not them.
set spare_mix {
  nand2_0 NAND2x1_ASAP7_75t_R high
  nand2_1 NAND2x1_ASAP7_75t_R high
  nor2_0 NOR2x1_ASAP7_75t_R low
  nor2_1 NOR2x1_ASAP7_75t_R low
  inv_0 INVx2_ASAP7_75t_R low
  inv_1 INVx2_ASAP7_75t_R low
  buf_0 BUFx2_ASAP7_75t_R low
  aoi22_0 AOI22x1_ASAP7_75t_R high
  flop_0 DFFHQNx1_ASAP7_75t_R low
  tie_low TIELOx1_ASAP7_75t_R -
  tie_high TIEHIx1_ASAP7_75t_R -
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group count from the level's own cells
set level_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr level_cells
}
set group_cells [expr {[llength $spare_mix] / 3}]
set group_count [expr {int(ceil($spare_share * $level_cells / $group_cells))}]
if {[info exists spare_group_count]} { set group_count $spare_group_count }

set group_width 0
foreach {name master_name tie} $spare_mix {
  incr group_width [[$db findMaster $master_name] getWidth]
}

# Area open to spares
# The core at a level without a fence, or else the fence's boxes, which keep clear of the macros.
if {$spare_region eq ""} {
  set boxes [list [$block getCoreArea]]
} else {
  set boxes [[$block findRegion $spare_region] getBoundaries]
}
set areas [lmap box $boxes { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set open_area 0.0
foreach area $areas {
  lassign $area x0 y0 x1 y1
  set open_area [expr {$open_area + double($x1 - $x0) * ($y1 - $y0)}]
}

# Obstacles: fixed cells (taps, macros with their halos) and hard blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set margin 0
  if {[$inst getHalo] ne "NULL"} {
    set halo [$inst getHalo]
    set margin [expr {max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  }
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Group sites on a grid over the open area
# The pitch starts from the area per group and shrinks until the grid has a site for every group.
# Each box gets whole columns and rows of its own, and surplus sites are dropped evenly.
set pitch [expr {sqrt($open_area / $group_count)}]
while 1 {
  set points {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set lines [expr {max(1, round(($y1 - $y0) / $pitch))}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}] $area]
      }
    }
  }
  if {[llength $points] >= $group_count} break
  set pitch [expr {0.95 * $pitch}]
}
set sites {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend sites [lindex $points [expr {$group * [llength $points] / $group_count}]]
}

# Span of a group in a row, clear of every obstacle and inside its box, or nothing
proc spare_span {row x area width obstacles} {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$row_box xMin]
  set x [expr {$origin + int(round(($x - $origin) / double($site))) * $site}]
  set west [expr {max([$row_box xMin], [lindex $area 0])}]
  set east [expr {min([$row_box xMax], [lindex $area 2])}]
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    if {$x < $west} { set x [expr {$origin + int(ceil(($west - $origin) / double($site))) * $site}] }
    if {$x + $width > $east} { return "" }
    set blocked ""
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$x0 < $x + $width && $x1 > $x && $y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
        set blocked $x1
        break
      }
    }
    if {$blocked eq ""} { return $x }
    set x [expr {$origin + int(ceil(($blocked - $origin) / double($site))) * $site}]
  }
  return ""
}

# Rows by distance from each site, nearest first, until one has room
set rows [$block getRows]
set region_group [expr {$spare_region eq "" ? "NULL" : [$block findGroup $spare_region]}]
set group 0
foreach site $sites {
  lassign $site site_x site_y area
  set candidates {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [lindex $area 1] || [$row_box yMax] > [lindex $area 3]} continue
    lappend candidates [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2.0 - $site_y)}] $row]
  }
  set x ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set row [lindex $candidate 1]
    set x [spare_span $row [expr {$site_x - $group_width / 2.0}] $area $group_width $obstacles]
    if {$x ne ""} break
  }
  if {$x eq ""} {
    error [format "spares: no room for group %d near (%.1f, %.1f) um" $group [expr {$site_x / $dbu}] [expr {$site_y / $dbu}]]
  }

  # Cells side by side in the mix's order, inputs on the ties' nets
  set prefix [format spare_%02d $group]
  set ties [dict create low [odb::dbNet_create $block ${prefix}_low] high [odb::dbNet_create $block ${prefix}_high]]
  set y [[$row getBBox] yMin]
  puts [format "spares: %s at (%.3f, %.3f) um" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend obstacles [list $x $y [expr {$x + $group_width}] [[$row getBBox] yMax]]
  foreach {name master_name tie} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$region_group ne "NULL"} { $region_group addInst $inst }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $tie] }
    }
    switch $name {
      tie_low { [$inst findITerm L] connect [dict get $ties low] }
      tie_high { [$inst findITerm H] connect [dict get $ties high] }
    }
    if {![string match flop_* $name]} { $inst setDoNotTouch 1 }
    incr x [[$inst getMaster] getWidth]
  }
  dict for {value net} $ties { $net setDoNotTouch 1 }
  incr group
}
puts [format "spares: %d groups of %d cells, %d cells against %d of the level (%.2f%%)" $group_count $group_cells \
  [expr {$group_count * $group_cells}] $level_cells [expr {100.0 * $group_count * $group_cells / $level_cells}]]
