name,figure,value
dsd_slice,bench_cycles,15964
dsd_slice,bench_msym_per_s,1066.7
dsd_slice,bench_window_from_ns,6114.38
dsd_slice,bench_window_to_ns,17634.4
dsd_slice,cell_area_um2,13163.1
dsd_slice,core_area_um2,41517.8
dsd_slice,die_area_um2,41675.9
dsd_slice,excepted_endpoints,115
dsd_slice,exceptions,12
dsd_slice,hold_slack_ns,0.012355
dsd_slice,max_delays_ns,1.25
dsd_slice,period_ns,1.25
dsd_slice,power_mw,62.8318
dsd_slice,setup_slack_ns,0.152657
dsd_slice,synth_cells,85471
dsd_slice,timed_endpoints,53182
dsd_slice,wire_length_um,565035
dsd_slice_900,bench_cycles,15973
dsd_slice_900,bench_msym_per_s,1199
dsd_slice_900,bench_window_from_ns,5449.36
dsd_slice_900,bench_window_to_ns,15697.5
dsd_slice_900,cell_area_um2,13163.1
dsd_slice_900,core_area_um2,41517.8
dsd_slice_900,die_area_um2,41675.9
dsd_slice_900,excepted_endpoints,115
dsd_slice_900,exceptions,12
dsd_slice_900,hold_slack_ns,0.012355
dsd_slice_900,max_delays_ns,1.111
dsd_slice_900,period_ns,1.111
dsd_slice_900,power_mw,70.5287
dsd_slice_900,setup_slack_ns,0.013657
dsd_slice_900,synth_cells,85471
dsd_slice_900,timed_endpoints,53182
dsd_slice_900,wire_length_um,565035
dsd_slice_900_eco1,bench_cycles,15973
dsd_slice_900_eco1,bench_msym_per_s,1199
dsd_slice_900_eco1,bench_window_from_ns,5449.36
dsd_slice_900_eco1,bench_window_to_ns,15697.5
dsd_slice_900_eco1,cell_area_um2,13163.1
dsd_slice_900_eco1,core_area_um2,41517.8
dsd_slice_900_eco1,die_area_um2,41675.9
dsd_slice_900_eco1,excepted_endpoints,115
dsd_slice_900_eco1,exceptions,12
dsd_slice_900_eco1,hold_slack_ns,0.012358
dsd_slice_900_eco1,max_delays_ns,1.111
dsd_slice_900_eco1,period_ns,1.111
dsd_slice_900_eco1,power_mw,71.3837
dsd_slice_900_eco1,setup_slack_ns,0.013656
dsd_slice_900_eco1,synth_cells,84847
dsd_slice_900_eco1,timed_endpoints,53182
dsd_slice_900_eco1,wire_length_um,565168
dsd_slice_eco1,bench_cycles,15964
dsd_slice_eco1,bench_msym_per_s,1066.7
dsd_slice_eco1,bench_window_from_ns,6114.38
dsd_slice_eco1,bench_window_to_ns,17634.4
dsd_slice_eco1,cell_area_um2,13163.1
dsd_slice_eco1,core_area_um2,41517.8
dsd_slice_eco1,die_area_um2,41675.9
dsd_slice_eco1,excepted_endpoints,115
dsd_slice_eco1,exceptions,12
dsd_slice_eco1,hold_slack_ns,0.012358
dsd_slice_eco1,max_delays_ns,1.25
dsd_slice_eco1,period_ns,1.25
dsd_slice_eco1,power_mw,63.5924
dsd_slice_eco1,setup_slack_ns,0.152656
dsd_slice_eco1,synth_cells,84847
dsd_slice_eco1,timed_endpoints,53182
dsd_slice_eco1,wire_length_um,565168
