name,figure,value
ccu,bench_clear_primitive_cycles,8
ccu,bench_descent_step_cycles,4
ccu,cell_area_um2,7447.76
ccu,core_area_um2,39780.8
ccu,die_area_um2,41154.8
ccu,excepted_endpoints,4
ccu,exceptions,8
ccu,hold_slack_ns,0.007245
ccu,max_delays_ns,2.811
ccu,period_ns,0.937
ccu,power_mw,138.378
ccu,setup_slack_ns,0.01871
ccu,synth_cells,37390
ccu,timed_endpoints,48812
ccu,wire_length_um,424682
