name,figure,value
wcu_part,bench_compares_per_cycle,6
wcu_part,bench_cycles,4024
wcu_part,bench_latency_cycles,4
wcu_part,bench_workload_from_ns,70.4
wcu_part,bench_workload_to_ns,36466.8
wcu_part,cell_area_um2,101019
wcu_part,core_area_um2,162867
wcu_part,die_area_um2,167925
wcu_part,excepted_endpoints,0
wcu_part,exceptions,4
wcu_part,hold_slack_ns,0.112108
wcu_part,period_ns,9.09
wcu_part,power_mw,24.8946
wcu_part,setup_slack_ns,2.0018
wcu_part,synth_cells,7958
wcu_part,timed_endpoints,9038
wcu_part,wire_length_um,327894
wcu_part_125,bench_compares_per_cycle,6
wcu_part_125,bench_cycles,4024
wcu_part_125,bench_latency_cycles,4
wcu_part_125,bench_workload_from_ns,62
wcu_part_125,bench_workload_to_ns,32094
wcu_part_125,cell_area_um2,101019
wcu_part_125,core_area_um2,162867
wcu_part_125,die_area_um2,167925
wcu_part_125,excepted_endpoints,0
wcu_part_125,exceptions,4
wcu_part_125,hold_slack_ns,0.112108
wcu_part_125,period_ns,8
wcu_part_125,power_mw,28.2864
wcu_part_125,setup_slack_ns,0.911804
wcu_part_125,synth_cells,7958
wcu_part_125,timed_endpoints,9038
wcu_part_125,wire_length_um,327894
wcu_part_eco,bench_compares_per_cycle,6
wcu_part_eco,bench_cycles,4024
wcu_part_eco,bench_latency_cycles,4
wcu_part_eco,bench_workload_from_ns,70.4
wcu_part_eco,bench_workload_to_ns,36466.8
wcu_part_eco,cell_area_um2,101019
wcu_part_eco,core_area_um2,162867
wcu_part_eco,die_area_um2,167925
wcu_part_eco,excepted_endpoints,0
wcu_part_eco,exceptions,4
wcu_part_eco,hold_slack_ns,0.112358
wcu_part_eco,period_ns,9.09
wcu_part_eco,power_mw,24.9195
wcu_part_eco,setup_slack_ns,2.00105
wcu_part_eco,synth_cells,7993
wcu_part_eco,timed_endpoints,9038
wcu_part_eco,wire_length_um,329072
wcu_part_eco_125,bench_compares_per_cycle,6
wcu_part_eco_125,bench_cycles,4024
wcu_part_eco_125,bench_latency_cycles,4
wcu_part_eco_125,bench_workload_from_ns,62
wcu_part_eco_125,bench_workload_to_ns,32094
wcu_part_eco_125,cell_area_um2,101019
wcu_part_eco_125,core_area_um2,162867
wcu_part_eco_125,die_area_um2,167925
wcu_part_eco_125,excepted_endpoints,0
wcu_part_eco_125,exceptions,4
wcu_part_eco_125,hold_slack_ns,0.112358
wcu_part_eco_125,period_ns,8
wcu_part_eco_125,power_mw,28.3147
wcu_part_eco_125,setup_slack_ns,0.911051
wcu_part_eco_125,synth_cells,7993
wcu_part_eco_125,timed_endpoints,9038
wcu_part_eco_125,wire_length_um,329072
wcu_top,bench_compares_per_cycle,24
wcu_top,bench_cycles,3496
wcu_top,bench_latency_cycles,9
wcu_top,bench_workload_from_ns,3551.9
wcu_top,bench_workload_to_ns,30976.4
wcu_top,cell_area_um2,408151
wcu_top,core_area_um2,6.12618e+06
wcu_top,die_area_um2,6.23493e+06
wcu_top,excepted_endpoints,0
wcu_top,exceptions,4
wcu_top,hold_slack_ns,-0.171361
wcu_top,period_ns,9.09
wcu_top,power_mw,414.501
wcu_top,setup_slack_ns,-6.23072
wcu_top,synth_cells,15637
wcu_top,timed_endpoints,43364
wcu_top,wire_length_um,3.74224e+06
wcu_top_125,bench_compares_per_cycle,24
wcu_top_125,bench_cycles,3496
wcu_top_125,bench_latency_cycles,9
wcu_top_125,bench_workload_from_ns,3126
wcu_top_125,bench_workload_to_ns,27262
wcu_top_125,cell_area_um2,408151
wcu_top_125,core_area_um2,6.12618e+06
wcu_top_125,die_area_um2,6.23493e+06
wcu_top_125,excepted_endpoints,0
wcu_top_125,exceptions,4
wcu_top_125,hold_slack_ns,-0.171361
wcu_top_125,period_ns,8
wcu_top_125,power_mw,471.351
wcu_top_125,setup_slack_ns,-6.77572
wcu_top_125,synth_cells,15637
wcu_top_125,timed_endpoints,43364
wcu_top_125,wire_length_um,3.74224e+06
wcu_top_eco,bench_compares_per_cycle,24
wcu_top_eco,bench_cycles,3496
wcu_top_eco,bench_latency_cycles,9
wcu_top_eco,bench_workload_from_ns,3551.9
wcu_top_eco,bench_workload_to_ns,30976.4
wcu_top_eco,cell_area_um2,408151
wcu_top_eco,core_area_um2,6.12618e+06
wcu_top_eco,die_area_um2,6.23493e+06
wcu_top_eco,excepted_endpoints,0
wcu_top_eco,exceptions,4
wcu_top_eco,hold_slack_ns,-0.171361
wcu_top_eco,period_ns,9.09
wcu_top_eco,power_mw,414.608
wcu_top_eco,setup_slack_ns,-6.23072
wcu_top_eco,synth_cells,15670
wcu_top_eco,timed_endpoints,43376
wcu_top_eco,wire_length_um,3.74543e+06
wcu_top_eco_125,bench_compares_per_cycle,24
wcu_top_eco_125,bench_cycles,3496
wcu_top_eco_125,bench_latency_cycles,9
wcu_top_eco_125,bench_workload_from_ns,3126
wcu_top_eco_125,bench_workload_to_ns,27262
wcu_top_eco_125,cell_area_um2,408151
wcu_top_eco_125,core_area_um2,6.12618e+06
wcu_top_eco_125,die_area_um2,6.23493e+06
wcu_top_eco_125,excepted_endpoints,0
wcu_top_eco_125,exceptions,4
wcu_top_eco_125,hold_slack_ns,-0.171361
wcu_top_eco_125,period_ns,8
wcu_top_eco_125,power_mw,471.474
wcu_top_eco_125,setup_slack_ns,-6.77572
wcu_top_eco_125,synth_cells,15670
wcu_top_eco_125,timed_endpoints,43376
wcu_top_eco_125,wire_length_um,3.74543e+06
