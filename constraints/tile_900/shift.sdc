# Fitter tile at 900 MHz, scan shift mode
# Shift runs at 100 MHz in every grade, so the released grade's constraints serve.
source [file join [file dirname [info script]] .. tile shift.sdc]
