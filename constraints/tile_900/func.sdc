# Fitter tile at 900 MHz, functional mode
source [file join [file dirname [info script]] tile.sdc]

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
