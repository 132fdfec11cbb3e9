name,figure,value
snoop_filter,bench_idle_end_ns,30875
snoop_filter,bench_idle_start_ns,27875
snoop_filter,bench_snoop_latency_cycles,6
snoop_filter,bench_snoops_per_cycle,0.9983
snoop_filter,bench_updates_per_cycle,0.5
snoop_filter,bench_workload_end_ns,27855
snoop_filter,bench_workload_start_ns,20295
snoop_filter,cell_area_um2,15641.7
snoop_filter,core_area_um2,92070.4
snoop_filter,die_area_um2,94748
snoop_filter,excepted_endpoints,302
snoop_filter,exceptions,6
snoop_filter,hold_slack_ns,0.012409
snoop_filter,max_delays_ns,1.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,73.4809
snoop_filter,setup_slack_ns,0.00282
snoop_filter,synth_cells,97588
snoop_filter,timed_endpoints,64552
snoop_filter,wire_length_um,1.14381e+06
