name,figure,value
snoop_filter,bench_idle_end_ns,30875
snoop_filter,bench_idle_start_ns,27875
snoop_filter,bench_snoop_latency_cycles,6
snoop_filter,bench_snoops_per_cycle,0.9983
snoop_filter,bench_updates_per_cycle,0.5
snoop_filter,bench_workload_end_ns,27855
snoop_filter,bench_workload_start_ns,20295
snoop_filter,cell_area_um2,15843.6
snoop_filter,core_area_um2,92070.4
snoop_filter,die_area_um2,94748
snoop_filter,excepted_endpoints,304
snoop_filter,exceptions,6
snoop_filter,hold_slack_ns,0.003944
snoop_filter,max_delays_ns,1.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,72.56
snoop_filter,setup_slack_ns,0.014408
snoop_filter,synth_cells,97528
snoop_filter,timed_endpoints,64632
snoop_filter,wire_length_um,1.15676e+06
snoop_filter-eco,bench_idle_end_ns,30875
snoop_filter-eco,bench_idle_start_ns,27875
snoop_filter-eco,bench_snoop_latency_cycles,6
snoop_filter-eco,bench_snoops_per_cycle,0.9983
snoop_filter-eco,bench_updates_per_cycle,0.5
snoop_filter-eco,bench_workload_end_ns,27855
snoop_filter-eco,bench_workload_start_ns,20295
snoop_filter-eco,cell_area_um2,15843.6
snoop_filter-eco,core_area_um2,92070.4
snoop_filter-eco,die_area_um2,94748
snoop_filter-eco,excepted_endpoints,304
snoop_filter-eco,exceptions,6
snoop_filter-eco,hold_slack_ns,0.006161
snoop_filter-eco,max_delays_ns,1.25
snoop_filter-eco,period_ns,1.25
snoop_filter-eco,power_mw,73.0735
snoop_filter-eco,setup_slack_ns,0.010698
snoop_filter-eco,synth_cells,97528
snoop_filter-eco,timed_endpoints,64632
snoop_filter-eco,wire_length_um,1.15676e+06
