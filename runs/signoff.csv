name,figure,value
wcu_part,bench_compares_per_cycle,24
wcu_part,bench_cycles,3496
wcu_part,bench_latency_cycles,9
wcu_part,bench_workload_from_ns,3551.9
wcu_part,bench_workload_to_ns,30976.4
wcu_part,cell_area_um2,99166.4
wcu_part,core_area_um2,163003
wcu_part,die_area_um2,168180
wcu_part,excepted_endpoints,0
wcu_part,exceptions,4
wcu_part,hold_slack_ns,0.115853
wcu_part,period_ns,9.09
wcu_part,power_mw,21.2351
wcu_part,setup_slack_ns,1.99368
wcu_part,synth_cells,7949
wcu_part,timed_endpoints,9038
wcu_part,wire_length_um,322006
wcu_top,bench_compares_per_cycle,24
wcu_top,bench_cycles,3496
wcu_top,bench_latency_cycles,9
wcu_top,bench_workload_from_ns,3551.9
wcu_top,bench_workload_to_ns,30976.4
wcu_top,cell_area_um2,386621
wcu_top,core_area_um2,6.12618e+06
wcu_top,die_area_um2,6.23493e+06
wcu_top,excepted_endpoints,0
wcu_top,exceptions,4
wcu_top,hold_slack_ns,0.003319
wcu_top,period_ns,9.09
wcu_top,power_mw,355.96
wcu_top,setup_slack_ns,0.70547
wcu_top,synth_cells,15588
wcu_top,timed_endpoints,43358
wcu_top,wire_length_um,3.62621e+06
