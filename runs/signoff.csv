name,figure,value
handaxe_pce,bench_commands_per_kcycle,1000
handaxe_pce,bench_cycles,5462
handaxe_pce,bench_read_checks_per_kcycle,1000
handaxe_pce,cell_area_um2,13218.6
handaxe_pce,core_area_um2,37980.8
handaxe_pce,die_area_um2,38832.7
handaxe_pce,excepted_endpoints,31676
handaxe_pce,exceptions,43
handaxe_pce,hold_slack_ns,0.002699
handaxe_pce,max_delays_ns,19.583
handaxe_pce,period_ns,1.111
handaxe_pce,power_mw,78.9815
handaxe_pce,setup_slack_ns,0.060558
handaxe_pce,synth_cells,74458
handaxe_pce,timed_endpoints,117407
handaxe_pce,wire_length_um,629949
