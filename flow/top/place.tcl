# Engine top placement: global placement, scan chains, port buffers, repair, legal placement
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
source flow/top/scan_chains.tcl

# All four modes are repaired together. In func, bist and jtag the tile chain outputs are held by
# case analysis, so only shift times their run to the west edge.
read_db $build/floorplan/dtf_top.odb
set scenes [read_modes $sdc_dir $modes]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL*}
source flow/common/power_test.tcl

# New cells join the centre's fence
# The legalizer keeps cells of no group out of the fence, so buffers and latches that repair and
# stitching put in the centre are added to it first. Buffers, inverters and tie cells in the
# channels stay out. Logic that repair rebuilds joins wherever it stands, so that the legalizer
# brings it into the centre and the channels hold buffers alone.
proc join_centre {} {
  set block [ord::get_db_block]
  set group [$block findGroup centre]
  set boxes [[$block findRegion centre] getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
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

global_placement -timing_driven -density $place_density -skip_io
source flow/common/spares.tcl

# Scan chains in placement order
# The chains follow legal positions, because global placement leaves cells over the macros' edges.
detailed_placement
file mkdir $build/place
set chains [stitch_top_chains $chain_count $stitch_hop $max_hop]
write_top_chains $chains $build/place/dtf_top.chains.json
global_connect

# Port buffers come after the chains, which take over the tie cells' scan_out nets
buffer_ports

# Repair on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup
join_centre
detailed_placement

# Timing repair and legalization move and resize the drivers of long nets, which can leave pins at
# the tiles and the west edge over their slew limit, so the electrical repair runs once more.
estimate_parasitics -placement
repair_design
join_centre
detailed_placement
global_connect
check_placement -verbose

check_macros {R0 MY}
check_supplies
check_modes $scenes

write_db $build/place/dtf_top.odb
write_def $build/place/dtf_top.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/place/dtf_top.v
