name,figure,value
handaxe_pce,bench_commands_per_kcycle,1000
handaxe_pce,bench_cycles,5462
handaxe_pce,bench_read_checks_per_kcycle,1000
handaxe_pce,cell_area_um2,13209.5
handaxe_pce,core_area_um2,37980.8
handaxe_pce,die_area_um2,38832.7
handaxe_pce,excepted_endpoints,31830
handaxe_pce,exceptions,43
handaxe_pce,hold_slack_ns,0.001368
handaxe_pce,max_delays_ns,19.583
handaxe_pce,period_ns,1.111
handaxe_pce,power_mw,79.7532
handaxe_pce,setup_slack_ns,0.026219
handaxe_pce,synth_cells,74962
handaxe_pce,timed_endpoints,117599
handaxe_pce,wire_length_um,622555
