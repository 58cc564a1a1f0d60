name,figure,value
ccu,bench_clear_primitive_cycles,8
ccu,bench_descent_step_cycles,4
ccu,cell_area_um2,7469.22
ccu,core_area_um2,39917.1
ccu,die_area_um2,41293.5
ccu,excepted_endpoints,4
ccu,exceptions,8
ccu,hold_slack_ns,0.003137
ccu,max_delays_ns,2.811
ccu,period_ns,0.937
ccu,power_mw,138.277
ccu,setup_slack_ns,0.032782
ccu,synth_cells,37621
ccu,timed_endpoints,49160
ccu,wire_length_um,417663
