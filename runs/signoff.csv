name,figure,value
dsd_slice,bench_cycles,15964
dsd_slice,bench_msym_per_s,1066.7
dsd_slice,bench_window_from_ns,6114.38
dsd_slice,bench_window_to_ns,17634.4
dsd_slice,cell_area_um2,13052.7
dsd_slice,core_area_um2,41517.8
dsd_slice,die_area_um2,41675.9
dsd_slice,excepted_endpoints,115
dsd_slice,exceptions,12
dsd_slice,hold_slack_ns,0.008301
dsd_slice,max_delays_ns,1.25
dsd_slice,period_ns,1.25
dsd_slice,power_mw,62.9716
dsd_slice,setup_slack_ns,0.158703
dsd_slice,synth_cells,85507
dsd_slice,timed_endpoints,53182
dsd_slice,wire_length_um,566471
dsd_slice_900,bench_cycles,15973
dsd_slice_900,bench_msym_per_s,1199
dsd_slice_900,bench_window_from_ns,5449.36
dsd_slice_900,bench_window_to_ns,15697.5
dsd_slice_900,cell_area_um2,13052.7
dsd_slice_900,core_area_um2,41517.8
dsd_slice_900,die_area_um2,41675.9
dsd_slice_900,excepted_endpoints,115
dsd_slice_900,exceptions,12
dsd_slice_900,hold_slack_ns,0.008301
dsd_slice_900,max_delays_ns,1.111
dsd_slice_900,period_ns,1.111
dsd_slice_900,power_mw,70.6858
dsd_slice_900,setup_slack_ns,0.019703
dsd_slice_900,synth_cells,85507
dsd_slice_900,timed_endpoints,53182
dsd_slice_900,wire_length_um,566471
