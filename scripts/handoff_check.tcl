# Hand-off SDC of one level and mode, read against the hand-off netlist and parasitics at one corner

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_FOLDER)
set sdc $::env(CHECK_SDC)
set kit $::env(CHECK_KIT)
set out $::env(CHECK_OUT)

set failures 0
proc result {name passed text} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
  if {!$passed} { incr failures }
}
proc finish {} {
  global failures level mode corner
  if {$failures} {
    puts "handoff_check: $level $mode $corner, $failures checks failed"
    exit 1
  }
  puts "handoff_check: $level $mode $corner, all checks passed"
  exit 0
}

# Messages of a command, kept apart so that each can be judged
proc captured {variable script} {
  upvar $variable text
  set log [file join $::out capture.log]
  sta::redirect_file_begin $log
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  set file [open $log]
  set text [read $file]
  close $file
  if {$failed} { append text "\nError: $message" }
  return $failed
}

# Inputs
# Only the kit's Liberty and the hand-off folder are read: the kit's cells and SRAM views, and the
# tile's own views where the top instantiates it.
file mkdir $out
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set netlist $folder/$level/$level.v
set spef $folder/$level/$level.spef
set missing {}
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  result inputs 0 "missing: [join $missing {, }]"
  finish
}

# The kit's clock gates carry the condition (ENA) + (!ENA * SE) on their clock arc, which the
# timer drops when the test enable is held by case analysis, and every register behind a gate
# then loses its clock. The sequential views are therefore read from run-time copies without
# that condition, which make writes beside the logs.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release suffix} {INVBUF 220122 .gz AO 211120 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
    set library asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${release}.lib$suffix
    if {$group eq "SEQ"} {
      lappend libraries $::env(CHECK_SEQ_COPIES)/$library
    } else {
      lappend libraries $kit/lib/NLDM/$library
    }
  }
}
if {$level eq "dtf_top"} {
  foreach sram {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} { lappend libraries $kit/lib/NLDM/$sram.lib }
  lappend libraries $folder/dtf_tile/dtf_tile_$corner.lib
}
foreach library $libraries {
  if {[captured text { read_liberty $library }]} {
    result inputs 0 "$library: $text"
    finish
  }
}
if {[captured text { read_verilog $netlist; link_design $level }] || [regexp -line {^(Warning|Error).*$} $text]} {
  result netlist 0 [string trim $text]
  finish
}
result netlist 1 "$netlist linked, [llength [get_cells *]] instances"

# Parasitics
if {[captured text { read_spef $spef }] || [regexp -line {^(Warning|Error).*$} $text]} {
  result parasitics 0 [string trim $text]
  finish
}
# A driver whose output is left open, such as an adder's unused carry, has no parasitics and loads
# nothing, so only drivers with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  result parasitics 0 "annotation report not understood: $annotation"
} else {
  set loaded {}
  foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    if {$net in {{} NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]]} {
      lappend loaded [string trim $name]
    }
  }
  result parasitics [expr {![llength $loaded]}] \
    "$spef, [llength $loaded] loaded drivers without parasitics [lrange $loaded 0 4]\
    ([expr {$unannotated - [llength $loaded]}] open outputs aside)"
}

# Constraints
# Every message of the read counts against the file: an object that matches nothing is only a
# warning to the timer.
set failed [captured text { read_sdc $sdc }]
set messages [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
result sdc [expr {!$failed && ![llength $messages]}] \
  [expr {[llength $messages] ? "[llength $messages] messages: [join [lrange $messages 0 9] { | }]" : "$sdc read without a message"}]

# Every endpoint constrained, every register clocked
captured text { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks }
# Spare flops have their clock pins tied off on purpose, so a clock pin that a tie cell drives is
# passed over and counted. Any other unclocked register fails.
set tied 0
foreach {line count names} [regexp -all -inline {Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.\n((?:  \S+\n?)+)} $text] {
  set rest 0
  foreach name $names {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr tied
    } else {
      incr rest
    }
  }
  if {!$rest} { set text [string map [list $line ""] $text] }
}
set text [string trim $text]
if {$tied} { puts "spare flops with their clocks tied off: $tied" }
result setup_check [expr {$text eq ""}] [expr {$text eq "" ? "check_setup clean" : [string map {\n { }} $text]}]
# Worst setup and hold
# A slack the size of the unset value means that no path was timed.
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} { return "no path" }
  format "%s to %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
foreach side {max min} check {setup hold} {
  set wns [worst_slack -$side]
  set timed [expr {[string is double -strict $wns] && abs($wns) < 1e6}]
  if {!$timed} {
    result $check 0 "$mode $corner: nothing timed ($wns)"
    continue
  }
  result $check [expr {$wns >= 0}] [format "%s %s: WNS %.1f ps, TNS %.1f ps, worst %s" $mode $corner $wns \
    [total_negative_slack -$side] [worst_path $side]]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 > $out/${check}.rpt
}

finish
