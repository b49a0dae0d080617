name,figure,value
ogm,bench_allocs_per_kcycle,1000
ogm,bench_cycles,6288
ogm,bench_fields_per_kcycle,1000
ogm,bench_idle_completion_cycles,17
ogm,bench_repeated_fields_per_kcycle,476
ogm,cell_area_um2,18936.5
ogm,core_area_um2,49459.1
ogm,die_area_um2,51439.2
ogm,excepted_endpoints,580
ogm,exceptions,17
ogm,hold_slack_ns,0.003257
ogm,max_delays_ns,6.25
ogm,period_ns,1.25
ogm,power_mw,61.2287
ogm,setup_slack_ns,0.010103
ogm,synth_cells,96098
ogm,timed_endpoints,109705
ogm,wire_length_um,1.39424e+06
