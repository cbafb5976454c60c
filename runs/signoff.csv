name,figure,value
wcu_part,bench_compares_per_cycle,6
wcu_part,bench_cycles,4024
wcu_part,bench_latency_cycles,4
wcu_part,bench_workload_from_ns,70.4
wcu_part,bench_workload_to_ns,36466.8
wcu_part,cell_area_um2,100918
wcu_part,core_area_um2,162867
wcu_part,die_area_um2,167925
wcu_part,excepted_endpoints,0
wcu_part,exceptions,4
wcu_part,hold_slack_ns,0.112896
wcu_part,period_ns,9.09
wcu_part,power_mw,24.6856
wcu_part,setup_slack_ns,1.97743
wcu_part,synth_cells,7949
wcu_part,timed_endpoints,9038
wcu_part,wire_length_um,322538
wcu_top,bench_compares_per_cycle,24
wcu_top,bench_cycles,3496
wcu_top,bench_latency_cycles,9
wcu_top,bench_workload_from_ns,3551.9
wcu_top,bench_workload_to_ns,30976.4
wcu_top,cell_area_um2,391723
wcu_top,core_area_um2,6.12618e+06
wcu_top,die_area_um2,6.23493e+06
wcu_top,excepted_endpoints,0
wcu_top,exceptions,4
wcu_top,hold_slack_ns,0.026546
wcu_top,period_ns,9.09
wcu_top,power_mw,370.303
wcu_top,setup_slack_ns,0.562194
wcu_top,synth_cells,15626
wcu_top,timed_endpoints,43322
wcu_top,wire_length_um,3.62781e+06
