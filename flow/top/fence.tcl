# New cells of the backend join the centre's fence

# The legalizer keeps cells of no group out of the fence, so clock, repair and hold buffers that
# stand in the centre join its group before each legalization. Buffers and inverters in the
# channels stay out, and any other new logic joins wherever it stands, so that the legalizer
# brings it into the centre.
proc join_centre {} {
  set block [ord::get_db_block]
  set group [$block findGroup centre]
  set boxes [[$block findRegion centre] getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {^(BUF|INV|HB|TIE)} $master]} {
      $group addInst $inst
      incr joined
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fence: $joined new cells joined the centre"
}
