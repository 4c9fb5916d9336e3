# dtf_top, memory BIST at the core clock
set mode bist
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Case analysis
# No scan shift during BIST.
set_case_analysis 0 [get_ports scan_en]
# test_mode stays clear while the BIST runs; a QN output carries its complement.
set test_mode_pin [get_pins -of_objects [get_cells {u_tap.test_mode*}] -filter "direction == output && lib_pin_name =~ Q*"]
set_case_analysis [expr {[get_property $test_mode_pin lib_pin_name] eq "QN" ? 1 : 0}] $test_mode_pin
# The SRAM wrappers pass the BIST controller's ports to every macro. Their select is the
# controller's running flag, which also holds the stream ready outputs low.
set bist_select_pin [get_pins -of_objects [get_cells {u_mbist.running*}] -filter "direction == output && lib_pin_name =~ Q*"]
set_case_analysis [expr {[get_property $bist_select_pin lib_pin_name] eq "QN" ? 0 : 1}] $bist_select_pin

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
