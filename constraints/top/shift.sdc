# dtf_top, scan shift at 100 MHz
set mode shift
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Case analysis
# Shift holds scan_en high and test_mode set, which also keeps every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set test_mode_pin [get_pins -of_objects [get_cells {u_tap.test_mode*}] -filter "direction == output && lib_pin_name =~ Q*"]
set_case_analysis [expr {[get_property $test_mode_pin lib_pin_name] eq "QN" ? 0 : 1}] $test_mode_pin

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
