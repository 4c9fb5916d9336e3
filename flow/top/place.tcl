# Engine top placement: global placement, scan chains, port buffers, repair, legal placement
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/common/checks.tcl
source flow/top/scan_chains.tcl

read_db build/top/floorplan/dtf_top.odb
read_constraints constraints/top/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL*}

# New cells in the centre join its fence
# The legalizer keeps cells of no group out of the fence, so buffers and latches that repair and
# stitching put in the centre are added to it first. Those in the channels stay out.
proc join_centre {} {
  set block [ord::get_db_block]
  set group [$block findGroup centre]
  set boxes [[$block findRegion centre] getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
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

# Scan chains in placement order
# The chains follow legal positions, because global placement leaves cells over the macros' edges.
detailed_placement
file mkdir build/top/place
set chains [stitch_top_chains $chain_count $stitch_hop $max_hop]
write_top_chains $chains build/top/place/dtf_top.chains.json
global_connect

# Port buffers come after the chains, which take over the tie cells' scan_out nets
buffer_ports

# Repair at the slow corner on placement parasitics
estimate_parasitics -placement
repair_design
repair_timing -setup
join_centre
detailed_placement
global_connect
check_placement -verbose

check_macros {R0 MY}
check_supplies
check_unconstrained

write_db build/top/place/dtf_top.odb
write_def build/top/place/dtf_top.def
write_verilog build/top/place/dtf_top.v
