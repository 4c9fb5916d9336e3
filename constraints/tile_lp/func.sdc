# Fitter tile, power-recovered implementation at 800 MHz, func mode
# The constraints are those of the released grade.
source [file join [file dirname [info script]] .. tile func.sdc]
