# dtf_top at 900 MHz, func mode
# The grade's ports keep the specification's absolute budgets, so only the core period differs.
set core_period 1111
source [file join [file dirname [info script]] .. top func.sdc]

source [file join [file dirname [info script]] scan_hops.sdc]
