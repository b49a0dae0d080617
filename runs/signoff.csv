name,figure,value
ogm,bench_allocs_per_kcycle,1000
ogm,bench_cycles,6288
ogm,bench_fields_per_kcycle,1000
ogm,bench_idle_completion_cycles,17
ogm,bench_repeated_fields_per_kcycle,476
ogm,cell_area_um2,16444.3
ogm,core_area_um2,42723.8
ogm,die_area_um2,44565.8
ogm,excepted_endpoints,568
ogm,exceptions,17
ogm,hold_slack_ns,0.001272
ogm,max_delays_ns,6.25
ogm,period_ns,1.25
ogm,power_mw,63.6621
ogm,setup_slack_ns,0.005008
ogm,synth_cells,79121
ogm,timed_endpoints,97711
ogm,wire_length_um,1.18861e+06
