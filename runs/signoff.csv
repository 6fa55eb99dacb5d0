name,figure,value
fbt_slice,bench_arrivals_per_cycle,1
fbt_slice,bench_completion_latency_cycles,8
fbt_slice,bench_counter_updates_per_cycle,1
fbt_slice,bench_cycles,3716
fbt_slice,bench_updates_per_cycle,4
fbt_slice,bench_window_end_ns,3410.3
fbt_slice,bench_window_start_ns,632.8
fbt_slice,cell_area_um2,7151.84
fbt_slice,core_area_um2,18620.8
fbt_slice,die_area_um2,19844.4
fbt_slice,excepted_endpoints,346
fbt_slice,exceptions,15
fbt_slice,hold_slack_ns,0.006523
fbt_slice,max_delays_ns,1
fbt_slice,period_ns,1.111
fbt_slice,power_mw,80.7085
fbt_slice,setup_slack_ns,0.124829
fbt_slice,synth_cells,50785
fbt_slice,timed_endpoints,33666
fbt_slice,wire_length_um,355219
fbt_slice_1ghz,bench_arrivals_per_cycle,1
fbt_slice_1ghz,bench_completion_latency_cycles,8
fbt_slice_1ghz,bench_counter_updates_per_cycle,1
fbt_slice_1ghz,bench_cycles,3767
fbt_slice_1ghz,bench_updates_per_cycle,4
fbt_slice_1ghz,bench_window_end_ns,3070.6
fbt_slice_1ghz,bench_window_start_ns,570.6
fbt_slice_1ghz,cell_area_um2,7151.84
fbt_slice_1ghz,core_area_um2,18620.8
fbt_slice_1ghz,die_area_um2,19844.4
fbt_slice_1ghz,excepted_endpoints,346
fbt_slice_1ghz,exceptions,15
fbt_slice_1ghz,hold_slack_ns,0.006523
fbt_slice_1ghz,max_delays_ns,1
fbt_slice_1ghz,period_ns,1
fbt_slice_1ghz,power_mw,87.2515
fbt_slice_1ghz,setup_slack_ns,0.013829
fbt_slice_1ghz,synth_cells,50785
fbt_slice_1ghz,timed_endpoints,33666
fbt_slice_1ghz,wire_length_um,355219
fbt_slice_1ghz_eco,bench_arrivals_per_cycle,1
fbt_slice_1ghz_eco,bench_completion_latency_cycles,9
fbt_slice_1ghz_eco,bench_counter_updates_per_cycle,1
fbt_slice_1ghz_eco,bench_cycles,3767
fbt_slice_1ghz_eco,bench_updates_per_cycle,4
fbt_slice_1ghz_eco,bench_window_end_ns,3070.6
fbt_slice_1ghz_eco,bench_window_start_ns,570.6
fbt_slice_1ghz_eco,cell_area_um2,7193.39
fbt_slice_1ghz_eco,core_area_um2,18620.8
fbt_slice_1ghz_eco,die_area_um2,19844.4
fbt_slice_1ghz_eco,eco_cells_touched,295
fbt_slice_1ghz_eco,excepted_endpoints,346
fbt_slice_1ghz_eco,exceptions,15
fbt_slice_1ghz_eco,hold_slack_ns,0.006456
fbt_slice_1ghz_eco,max_delays_ns,1
fbt_slice_1ghz_eco,period_ns,1
fbt_slice_1ghz_eco,power_mw,87.5073
fbt_slice_1ghz_eco,setup_slack_ns,0.011958
fbt_slice_1ghz_eco,synth_cells,50727
fbt_slice_1ghz_eco,timed_endpoints,33698
fbt_slice_1ghz_eco,wire_length_um,362450
fbt_slice_eco,bench_arrivals_per_cycle,1
fbt_slice_eco,bench_completion_latency_cycles,9
fbt_slice_eco,bench_counter_updates_per_cycle,1
fbt_slice_eco,bench_cycles,3716
fbt_slice_eco,bench_updates_per_cycle,4
fbt_slice_eco,bench_window_end_ns,3410.3
fbt_slice_eco,bench_window_start_ns,632.8
fbt_slice_eco,cell_area_um2,7193.39
fbt_slice_eco,core_area_um2,18620.8
fbt_slice_eco,die_area_um2,19844.4
fbt_slice_eco,eco_cells_touched,295
fbt_slice_eco,excepted_endpoints,346
fbt_slice_eco,exceptions,15
fbt_slice_eco,hold_slack_ns,0.006456
fbt_slice_eco,max_delays_ns,1
fbt_slice_eco,period_ns,1.111
fbt_slice_eco,power_mw,80.9415
fbt_slice_eco,setup_slack_ns,0.122958
fbt_slice_eco,synth_cells,50727
fbt_slice_eco,timed_endpoints,33698
fbt_slice_eco,wire_length_um,362450
