name,figure,value
dtf_tile,bench_cycles,5058
dtf_tile,bench_fits_per_crossing,1440
dtf_tile,cell_area_um2,2809.55
dtf_tile,core_area_um2,4544.41
dtf_tile,die_area_um2,4857.36
dtf_tile,excepted_endpoints,0
dtf_tile,exceptions,2
dtf_tile,hold_slack_ns,0.006594
dtf_tile,period_ns,1.25
dtf_tile,power_mw,7.2903
dtf_tile,setup_slack_ns,0.03815
dtf_tile,synth_cells,14666
dtf_tile,timed_endpoints,27484
dtf_tile,wire_length_um,68259.1
