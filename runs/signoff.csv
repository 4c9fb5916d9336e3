name,figure,value
dtf_tile,bench_cycles,9598
dtf_tile,bench_fits_end_ns,12042
dtf_tile,bench_fits_start_ns,44
dtf_tile,bench_tile_fits_per_crossing,180
dtf_tile,cell_area_um2,2824.85
dtf_tile,core_area_um2,4544.41
dtf_tile,die_area_um2,4857.36
dtf_tile,excepted_endpoints,0
dtf_tile,exceptions,2
dtf_tile,hold_slack_ns,0.007125
dtf_tile,period_ns,1.25
dtf_tile,power_mw,8.91915
dtf_tile,setup_slack_ns,0.025442
dtf_tile,synth_cells,14666
dtf_tile,timed_endpoints,27484
dtf_tile,wire_length_um,68533.3
dtf_tile_900,bench_cycles,9598
dtf_tile_900,bench_fits_end_ns,10713
dtf_tile_900,bench_fits_start_ns,39
dtf_tile_900,bench_tile_fits_per_crossing,180
dtf_tile_900,cell_area_um2,2902.51
dtf_tile_900,core_area_um2,4544.41
dtf_tile_900,die_area_um2,4857.36
dtf_tile_900,excepted_endpoints,0
dtf_tile_900,exceptions,2
dtf_tile_900,hold_slack_ns,0.008655
dtf_tile_900,period_ns,1.111
dtf_tile_900,power_mw,10.3017
dtf_tile_900,setup_slack_ns,0.020848
dtf_tile_900,synth_cells,15116
dtf_tile_900,timed_endpoints,27484
dtf_tile_900,wire_length_um,68698
dtf_tile_lp,bench_cycles,9598
dtf_tile_lp,bench_fits_end_ns,12042
dtf_tile_lp,bench_fits_start_ns,44
dtf_tile_lp,bench_tile_fits_per_crossing,180
dtf_tile_lp,cell_area_um2,2839.92
dtf_tile_lp,core_area_um2,4544.41
dtf_tile_lp,die_area_um2,4857.36
dtf_tile_lp,excepted_endpoints,0
dtf_tile_lp,exceptions,2
dtf_tile_lp,hold_slack_ns,0.006501
dtf_tile_lp,period_ns,1.25
dtf_tile_lp,power_mw,8.23884
dtf_tile_lp,setup_slack_ns,0.043464
dtf_tile_lp,synth_cells,15360
dtf_tile_lp,timed_endpoints,27484
dtf_tile_lp,wire_length_um,65086.9
dtf_top,bench_cycles,5138
dtf_top,bench_fits_per_crossing,1440
dtf_top,cell_area_um2,14694.2
dtf_top,core_area_um2,85665.9
dtf_top,die_area_um2,87487.7
dtf_top,excepted_endpoints,1680
dtf_top,exceptions,26
dtf_top,hold_slack_ns,0.005394
dtf_top,max_delays_ns,71.16
dtf_top,period_ns,1.25
dtf_top,power_mw,143.762
dtf_top,setup_slack_ns,0.020689
dtf_top,synth_cells,70125
dtf_top,timed_endpoints,141674
dtf_top,wire_length_um,841334
dtf_top_900,bench_cycles,5063
dtf_top_900,bench_fits_per_crossing,1440
dtf_top_900,cell_area_um2,14878
dtf_top_900,core_area_um2,85665.9
dtf_top_900,die_area_um2,87487.7
dtf_top_900,excepted_endpoints,1682
dtf_top_900,exceptions,28
dtf_top_900,hold_slack_ns,0.006814
dtf_top_900,max_delays_ns,70.882
dtf_top_900,period_ns,1.111
dtf_top_900,power_mw,163.987
dtf_top_900,setup_slack_ns,0.038291
dtf_top_900,synth_cells,70776
dtf_top_900,timed_endpoints,141010
dtf_top_900,wire_length_um,804348
dtf_top_eco1,bench_cycles,5058
dtf_top_eco1,bench_fits_per_crossing,1440
dtf_top_eco1,cell_area_um2,14924.9
dtf_top_eco1,core_area_um2,85665.9
dtf_top_eco1,die_area_um2,87487.7
dtf_top_eco1,excepted_endpoints,1664
dtf_top_eco1,exceptions,26
dtf_top_eco1,hold_slack_ns,0.006733
dtf_top_eco1,max_delays_ns,71.16
dtf_top_eco1,period_ns,1.25
dtf_top_eco1,power_mw,143.384
dtf_top_eco1,setup_slack_ns,0.050791
dtf_top_eco1,synth_cells,68884
dtf_top_eco1,timed_endpoints,140986
dtf_top_eco1,wire_length_um,808337
dtf_top_lp,bench_cycles,5058
dtf_top_lp,bench_fits_per_crossing,1440
dtf_top_lp,cell_area_um2,14811.5
dtf_top_lp,core_area_um2,85665.9
dtf_top_lp,die_area_um2,87487.7
dtf_top_lp,excepted_endpoints,1664
dtf_top_lp,exceptions,26
dtf_top_lp,hold_slack_ns,0.011574
dtf_top_lp,max_delays_ns,71.16
dtf_top_lp,period_ns,1.25
dtf_top_lp,power_mw,136.692
dtf_top_lp,setup_slack_ns,0.028494
dtf_top_lp,synth_cells,71956
dtf_top_lp,timed_endpoints,141010
dtf_top_lp,wire_length_um,808947
