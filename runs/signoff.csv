name,figure,value
dsd_slice,bench_cycles,15964
dsd_slice,bench_msym_per_s,1066.7
dsd_slice,bench_window_from_ns,6114.38
dsd_slice,bench_window_to_ns,17634.4
dsd_slice,cell_area_um2,13214.5
dsd_slice,core_area_um2,41517.8
dsd_slice,die_area_um2,41675.9
dsd_slice,excepted_endpoints,117
dsd_slice,exceptions,12
dsd_slice,hold_slack_ns,0.003198
dsd_slice,max_delays_ns,1.25
dsd_slice,period_ns,1.25
dsd_slice,power_mw,66.5065
dsd_slice,setup_slack_ns,0.012396
dsd_slice,synth_cells,89177
dsd_slice,timed_endpoints,50562
dsd_slice,wire_length_um,606511
