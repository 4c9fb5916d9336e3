# Flat timing of the engine, every tile copy with its own parasitics, in one mode at one corner
source flow/common/checks.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints/top"}]
set out $::env(FLAT_OUT)
file mkdir $out

# Inputs
# A session holds one corner, because with two loaded a generated or forwarded clock mixes their
# delays. The SRAM views are typical only and serve both corners, as in the flow.
set kit_corner [dict get {slow SS fast FF} $corner]
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef [string map [list CORNER $kit_corner] $::env(FLAT_TOP_SPEF)]
set tile_spef [string map [list CORNER $kit_corner] $::env(FLAT_TILE_SPEF)]
foreach file [list $top_netlist $tile_netlist $tile_spef {*}[expr {$top_spef eq "" ? {} : [list $top_spef]}] \
  $constraints/$mode.sdc] {
  if {![file readable $file]} { error "flat timing: $file is missing" }
}

set library_corners [list $corner $kit_corner]
source flow/common/libraries.tcl
foreach sram {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
  read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
}

# The tile's Liberty view is never read, so each copy links to the tile's own netlist. Linking keeps
# the hierarchy, which read_spef -path needs, and names the copies' modules dtf_tile_u_tileN.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier dtf_top

set failures 0
proc result {name passed text} {
  global failures
  puts [format "%-14s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} { incr failures }
}

set tiles {}
set empty {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_tile$index]
  if {[llength $cell] != 1 || ![regexp {^dtf_tile(_|$)} [get_property $cell ref_name]]} continue
  lappend tiles u_tile$index
  if {![llength [get_cells -quiet u_tile$index/*]]} { lappend empty u_tile$index }
}
result tiles [expr {[llength $tiles] == 8 && ![llength $empty]}] \
  "[llength $tiles] copies of dtf_tile linked to $tile_netlist, [llength $empty] without cells [lrange $empty 0 3]"

# Parasitics
# The top's file covers its own nets up to the tile pins, and each copy takes the tile's file.
if {$top_spef ne ""} { read_spef $top_spef }
foreach tile $tiles { read_spef -path $tile $tile_spef }
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  result parasitics 0 "annotation report not understood: $text"
} else {
  set top_text [expr {$top_spef eq "" ? "none at the top" : "$top_spef at the top"}]
  result parasitics [expr {$top_spef ne ""}] "$top_text, $tile_spef in each tile, $unannotated drivers without parasitics"
}

# Constraints
# The top's constraints time the whole engine, tile flops included, and their port delays count
# from the mean clock arrival that the tree and these parasitics give.
set ::clock_tree_built 1
read_constraints $constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Slack
# Setup decides at the slow corner and hold at the fast one. A slack the size of the unset value
# means that no path was timed.
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return "no path" }
  format "%s to %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach side {max min} check {setup hold} deciding {slow fast} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  set timed [expr {[string is double -strict $wns] && abs($wns) < 1e6 && [string is double -strict $tns]}]
  set text [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints missing, worst %s" $mode $corner \
    $wns $tns $violations [worst_path $side]]
  if {!$timed} {
    result $check 0 "$mode $corner: nothing timed ($wns)"
  } elseif {$corner eq $deciding} {
    result $check [expr {$wns >= 0}] $text
  } else {
    puts [format "%-14s info  %s" $check $text]
  }
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $out/${check}_${mode}_$corner.rpt
}

# Paths across the tile boundary
# A hit read reaches a tile through the hit and seed registers, a cycle a stage, so the SRAM read and
# the flight from the seed registers into each tile are timed apart. Seeds and config go in, results
# and credits come back.
proc worst_slack_of {side args} {
  set path [lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack] 0]
  expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
puts [format "%-14s info  %s %s: %s slack %s ps from the hit-table SRAMs" sram_reads $mode $corner $check \
  [worst_slack_of $side -from [get_cells u_hit_table_*.u_mem]]]
foreach name {tile_inputs tile_outputs} pins {{seed_* cfg_*} {res_* seed_credit}} {
  set slacks [lmap tile $tiles { worst_slack_of $side -through [get_pins [lmap pin $pins { string cat $tile/$pin }]] }]
  puts [format "%-14s info  %s %s: %s slack by tile %s ps" $name $mode $corner $check [join $slacks ", "]]
}

# Clock arrival at the flops of clk
# Taken in the functional mode alone. A flop's arrival is its rising-edge latency midway between
# early and late, so that the derates don't show as skew.
if {$mode eq "func"} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[regexp {^(ICG|fakeram)} $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      result clock 0 "no arrival at [get_full_name $pin]"
      continue
    }
    set level [expr {[regexp {^u_tile\d+/} [get_full_name $pin]] ? "tiles" : "top"}]
    dict lappend arrivals $level [expr {($early + $late) / 2}]
    dict lappend arrivals all [expr {($early + $late) / 2}]
  }
  foreach level {all top tiles} {
    if {![dict exists $arrivals $level]} {
      result clock_$level 0 "no flop of clk at this level"
      continue
    }
    set times [dict get $arrivals $level]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-14s info  %s: %d flops, insertion %.1f to %.1f ps, skew %.1f ps" clock_$level $corner \
      [llength $times] $earliest $latest [expr {$latest - $earliest}]]
  }

  # Skew between flops that share a path, with uncertainty and CRPR, as the timer gives it
  with_output_to_variable text { report_clock_skew -clock clk -digits 1 }
  if {[regexp {(-?[\d.]+) setup skew} $text -> skew]} {
    puts [format "%-14s info  %s: %.1f ps between related flops, clock gates included" clock_pairs $corner $skew]
  } else {
    result clock_pairs 0 "skew report not understood"
  }
  report_clock_skew -clock clk -digits 1 > $out/skew_$corner.rpt
}

if {$failures} {
  puts "flat_timing: $mode $corner, $failures checks failed"
} else {
  puts "flat_timing: $mode $corner, all checks passed"
}
