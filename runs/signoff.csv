name,figure,value
windflower,bench_in_rate_pct,100
windflower,bench_out_rate_pct,100
windflower,bench_workload_end_ns,122304
windflower,bench_workload_start_ns,92304
windflower,cell_area_um2,1.60186e+06
windflower,core_area_um2,6.0782e+06
windflower,die_area_um2,1.01889e+07
windflower,excepted_endpoints,1534
windflower,exceptions,25
windflower,hold_slack_ns,0.017255
windflower,max_delays_ns,8.5
windflower,multicycles,3
windflower,period_ns,8.51
windflower,power_mw,130.362
windflower,setup_slack_ns,0.099453
windflower,synth_cells,48834
windflower,timed_endpoints,100773
windflower,wire_length_um,5.44166e+06
