# Sign-off constraints of one level and mode as the timer applies them, for the hand-off SDC

source flow/common/checks.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set macro_lefs $::env(HANDOFF_MACRO_LEFS)
set macro_libs $::env(HANDOFF_MACRO_LIBS)
set out $::env(HANDOFF_OUT)
set constraints $::env(HANDOFF_CONSTRAINTS)/$mode.sdc

# Design at one corner
set library_corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source flow/common/libraries.tcl
foreach lef $macro_lefs { read_lef $lef }
foreach lib $macro_libs { read_liberty -corner $corner $lib }
read_verilog $netlist
link_design $level
read_spef $spef

# Constraints once the tree is built
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out.sdc

# Clock arrival at the reference registers of the port delays
# The arrivals are taken in the session's time unit, early and late, at the rising edge.
set facts [open $out.arrivals w]
set text [read [set file [open $out.sdc]]]
close $file
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach word $pins {
  regexp {\{([^\}]+)\}} $word -> name
  set pin [get_pins $name]
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  puts $facts [format "%s\t%s\t%.3f\t%.3f" $name $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $facts

# Slack under the sign-off constraints, for comparison
foreach side {max min} check {setup hold} {
  puts [format "signoff_sdc %s %s %s: WNS %.1f ps" $mode $corner $check [worst_slack -$side]]
}

# Ports and their directions
set ports [open $out.ports w]
foreach port [all_inputs] { puts $ports "[get_full_name $port] input" }
foreach port [all_outputs] { puts $ports "[get_full_name $port] output" }
close $ports
