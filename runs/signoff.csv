name,figure,value
mesite_tlm,bench_cycles,8899
mesite_tlm,bench_events_per_kcycle,2000
mesite_tlm,bench_idle_end_ns,4881
mesite_tlm,bench_idle_start_ns,1325
mesite_tlm,bench_samples_per_kcycle,2000
mesite_tlm,bench_workload_end_ns,2824
mesite_tlm,bench_workload_start_ns,157
mesite_tlm,cell_area_um2,9455.07
mesite_tlm,core_area_um2,32619.7
mesite_tlm,die_area_um2,33451.9
mesite_tlm,excepted_endpoints,9952
mesite_tlm,exceptions,16
mesite_tlm,hold_slack_ns,0.001372
mesite_tlm,max_delays_ns,10.8889
mesite_tlm,period_ns,0.8889
mesite_tlm,power_mw,187.487
mesite_tlm,setup_slack_ns,0.008198
mesite_tlm,synth_cells,51652
mesite_tlm,timed_endpoints,47920
mesite_tlm,wire_length_um,457951
