# Fitter tile, power-recovered implementation at 800 MHz, for its timing views
# The constraints are those of the released grade.
source [file join [file dirname [info script]] .. tile views.sdc]
