# Fitter tile at 900 MHz, bist mode
# The tile holds no BIST or TAP logic, so this mode times it exactly as the functional one.
source [file join [file dirname [info script]] func.sdc]
