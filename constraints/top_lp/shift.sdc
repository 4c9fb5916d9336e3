# dtf_top, power-recovered implementation at 800 MHz, shift mode
# The constraints are those of the released grade.
source [file join [file dirname [info script]] .. top shift.sdc]
