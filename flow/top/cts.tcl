# Engine top clock trees, scan enable tree, setup and hold repair in every mode
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/common/checks.tcl
source flow/common/modes.tcl
source flow/top/fence.tcl

set out $build/cts
file mkdir $out

read_db $build/place/dtf_top.odb
set scenes [read_modes $sdc_dir $modes]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* SDF* DHL* DLL*}
source flow/common/power_test.tcl
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on the tiles' macro tree, which starts early by the tiles'
# own insertion delay. They are taken off here and joined to the nearest register leaf afterwards,
# so that they are clocked with the flops that they talk to.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# Clock trees of clk, hclk and tck
# Clock wires are estimated on M5, whose resistance is near that of the layers the trees route on.
# The tiles' clock pins are balanced against the centre's flops by the insertion delay in their
# timing views (max_clock_tree_path), so a tile pin is clocked early by the tile's own tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {![info exists clock_cells]} { set clock_cells {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} }
if {![info exists clock_root]} { set clock_root BUFx16f_ASAP7_75t_L }
if {![info exists clock_tree_options]} { set clock_tree_options {} }
set max_skew 25
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root -max_skew $max_skew -apply_ndr root_only \
  {*}$clock_tree_options
report_cts -out_file $out/cts.rpt

# SRAM clock buffers
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer. The SRAM is then clocked with the flops of that leaf, and the leaf's own
# load and slew stay as the tree builder made them. A leaf is the output net of a tree buffer that
# drives flops and is reached from the clk port through buffers alone, since leaves behind a clock
# gate stop with its enable.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr flops }
  }
  if {!$flops} continue
  set source [[$inst findITerm A] getNet]
  while {[$source getName] ne "clk"} {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if {[$source getName] eq "clk"} { lappend leaves $inst }
}
set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach buffer $leaves {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  set sram [$pin getInst]
  set name [string map {. _ / _} [$sram getName]]
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$name]
  set net [odb::dbNet_create $block sram_clock_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # In the pin channel beside the pin, clear of the SRAM's halo, for the legalizer to settle
  set box [$sram getBBox]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
  $buffer setLocation [expr {round($x + $side * 3.0 * $dbu)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "sram clock: [$sram getName] buffered from [[[$best findITerm A] getNet] getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its leaf"
}

# Scan enable tree
# scan_en passes its port buffer and the gate that qualifies it with test_mode, and placement
# leaves slew buffers strung behind that gate. They are taken out and the tree builder puts a
# balanced tree in their place, whose nets then count as clock nets that the repairs leave alone.
# An empty list would strip every buffer of the design, so it is never passed.
set enable_net [$block findNet scan_en]
while 1 {
  set loads [lmap iterm [$enable_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} break
  set gate [[lindex $loads 0] getInst]
  set enable_net [[$gate getFirstOutput] getNet]
}
set enable_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend enable_buffers [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "scan enable: tree on [$enable_net getName] behind [$gate getName], [llength $enable_buffers] buffers taken out"
if {[llength $enable_buffers]} { remove_buffers {*}$enable_buffers }
clock_tree_synthesis -clk_nets [$enable_net getName] -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -max_slew 150 \
  -apply_ndr none -no_timing
report_cts -out_file $out/scan_enable.rpt

# The repairs below size the enable tree's buffers down, since every mode but shift holds scan_en
# constant. A grade that sets enable_tree_fixed keeps the tree builder's sizes, because sign-off's
# extraction put a downsized upper level over the slew limit.
if {[info exists enable_tree_fixed] && $enable_tree_fixed} {
  set tree_buffers [get_cells -quiet "clkbuf_*_[$enable_net getName]"]
  if {![llength $tree_buffers]} { error "no buffers of the scan enable tree on [$enable_net getName]" }
  set_dont_touch $tree_buffers
  puts "scan enable: [llength $tree_buffers] tree buffers held at their sizes"
}

join_centre
detailed_placement

# Port budgets count from the mean arrival once the trees exist
set ::clock_tree_built 1
foreach mode $modes {
  read_constraints $sdc_dir/$mode.sdc $mode
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $modes 0]
estimate_parasitics -placement

# Repair
# Hold is closed at the fast corner with a margin for the routed wires and for the tiles' views.
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_centre
detailed_placement
global_connect
check_placement -verbose
check_supplies

# Timing
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_modes $scenes $out
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

write_db $out/dtf_top.odb
write_def $out/dtf_top.def
