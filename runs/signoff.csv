name,figure,value
wcu_part,bench_compares_per_cycle,6
wcu_part,bench_cycles,4024
wcu_part,bench_latency_cycles,4
wcu_part,bench_workload_from_ns,70.4
wcu_part,bench_workload_to_ns,36466.8
wcu_part,cell_area_um2,99604.3
wcu_part,core_area_um2,162867
wcu_part,die_area_um2,167925
wcu_part,excepted_endpoints,0
wcu_part,exceptions,4
wcu_part,hold_slack_ns,0.115853
wcu_part,period_ns,9.09
wcu_part,power_mw,24.4126
wcu_part,setup_slack_ns,1.99368
wcu_part,synth_cells,7949
wcu_part,timed_endpoints,9038
wcu_part,wire_length_um,321842
wcu_top,bench_compares_per_cycle,24
wcu_top,bench_cycles,3496
wcu_top,bench_latency_cycles,9
wcu_top,bench_workload_from_ns,3551.9
wcu_top,bench_workload_to_ns,30976.4
wcu_top,cell_area_um2,395353
wcu_top,core_area_um2,6.12618e+06
wcu_top,die_area_um2,6.23493e+06
wcu_top,excepted_endpoints,0
wcu_top,exceptions,4
wcu_top,hold_slack_ns,0.030728
wcu_top,period_ns,9.09
wcu_top,power_mw,368.361
wcu_top,setup_slack_ns,0.691472
wcu_top,synth_cells,16060
wcu_top,timed_endpoints,43322
wcu_top,wire_length_um,3.61922e+06
