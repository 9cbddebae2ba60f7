name,figure,value
mesite_tlm,bench_cycles,8899
mesite_tlm,bench_events_per_kcycle,2000
mesite_tlm,bench_idle_end_ns,4881
mesite_tlm,bench_idle_start_ns,1325
mesite_tlm,bench_samples_per_kcycle,2000
mesite_tlm,bench_workload_end_ns,2824
mesite_tlm,bench_workload_start_ns,157
mesite_tlm,cell_area_um2,9418.69
mesite_tlm,core_area_um2,32619.7
mesite_tlm,die_area_um2,33451.9
mesite_tlm,excepted_endpoints,9952
mesite_tlm,exceptions,16
mesite_tlm,hold_slack_ns,0.003654
mesite_tlm,max_delays_ns,10.8889
mesite_tlm,period_ns,0.8889
mesite_tlm,power_mw,187.428
mesite_tlm,setup_slack_ns,0.010313
mesite_tlm,synth_cells,51652
mesite_tlm,timed_endpoints,47920
mesite_tlm,wire_length_um,455235
mesite_tlm_eco1,bench_cycles,8899
mesite_tlm_eco1,bench_events_per_kcycle,2000
mesite_tlm_eco1,bench_idle_end_ns,4881
mesite_tlm_eco1,bench_idle_start_ns,1325
mesite_tlm_eco1,bench_samples_per_kcycle,2000
mesite_tlm_eco1,bench_workload_end_ns,2824
mesite_tlm_eco1,bench_workload_start_ns,157
mesite_tlm_eco1,cell_area_um2,9424.6
mesite_tlm_eco1,core_area_um2,32619.7
mesite_tlm_eco1,die_area_um2,33451.9
mesite_tlm_eco1,eco_cells_added_moved,78
mesite_tlm_eco1,excepted_endpoints,9952
mesite_tlm_eco1,exceptions,16
mesite_tlm_eco1,hold_slack_ns,0.003607
mesite_tlm_eco1,max_delays_ns,10.8889
mesite_tlm_eco1,period_ns,0.8889
mesite_tlm_eco1,power_mw,187.426
mesite_tlm_eco1,setup_slack_ns,0.009592
mesite_tlm_eco1,synth_cells,52253
mesite_tlm_eco1,timed_endpoints,47920
mesite_tlm_eco1,wire_length_um,455745
mesite_tlm_eco2,bench_cycles,8899
mesite_tlm_eco2,bench_events_per_kcycle,2000
mesite_tlm_eco2,bench_idle_end_ns,4881
mesite_tlm_eco2,bench_idle_start_ns,1325
mesite_tlm_eco2,bench_samples_per_kcycle,2000
mesite_tlm_eco2,bench_workload_end_ns,2824
mesite_tlm_eco2,bench_workload_start_ns,157
mesite_tlm_eco2,cell_area_um2,9465.96
mesite_tlm_eco2,core_area_um2,32619.7
mesite_tlm_eco2,die_area_um2,33451.9
mesite_tlm_eco2,eco_cells_added_moved,60
mesite_tlm_eco2,excepted_endpoints,9956
mesite_tlm_eco2,exceptions,16
mesite_tlm_eco2,hold_slack_ns,0.001454
mesite_tlm_eco2,max_delays_ns,10.8889
mesite_tlm_eco2,period_ns,0.8889
mesite_tlm_eco2,power_mw,187.516
mesite_tlm_eco2,setup_slack_ns,0.005729
mesite_tlm_eco2,synth_cells,52452
mesite_tlm_eco2,timed_endpoints,47928
mesite_tlm_eco2,wire_length_um,460357
