name,figure,value
windflower,bench_in_rate_pct,100
windflower,bench_out_rate_pct,100
windflower,bench_workload_end_ns,117273
windflower,bench_workload_start_ns,13325
windflower,cell_area_um2,1.56679e+06
windflower,core_area_um2,6.0782e+06
windflower,die_area_um2,1.01889e+07
windflower,excepted_endpoints,1622
windflower,exceptions,25
windflower,hold_slack_ns,0.052577
windflower,max_delays_ns,8.5
windflower,multicycles,3
windflower,period_ns,8.51
windflower,power_mw,103.406
windflower,setup_slack_ns,0.205273
windflower,synth_cells,46358
windflower,timed_endpoints,99461
windflower,wire_length_um,5.21635e+06
