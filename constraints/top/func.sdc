# dtf_top, functional mode
set mode func
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Case analysis
# No scan shift in normal operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode is a TAP register that is only set for scan; a QN output carries its complement.
# Tie cells that the flow adds take the register's name too, so its output is picked by pin name.
set test_mode_pin [get_pins -of_objects [get_cells {u_tap.test_mode*}] -filter "direction == output && lib_pin_name =~ Q*"]
set_case_analysis [expr {[get_property $test_mode_pin lib_pin_name] eq "QN" ? 1 : 0}] $test_mode_pin
# The BIST select stays free, so the SRAM wrappers are timed on both sides of their multiplexers.
# It also enables the clock of the BIST's compare stage, which a constant 0 would leave unclocked.

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
