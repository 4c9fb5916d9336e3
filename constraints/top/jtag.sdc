# dtf_top, TAP access with the core running
set mode jtag
set here [file dirname [info script]]
source [file join $here clocks.sdc]

# Case analysis
# No scan shift. test_mode and the BIST select are left free, since the TAP sets the one and can
# start the controller that drives the other.
set_case_analysis 0 [get_ports scan_en]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
