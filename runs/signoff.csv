name,figure,value
ccu,bench_clear_primitive_cycles,8
ccu,bench_descent_step_cycles,4
ccu,bench_queue_peak_entries,16
ccu,cell_area_um2,7529.99
ccu,core_area_um2,39780.8
ccu,die_area_um2,41154.8
ccu,excepted_endpoints,4
ccu,exceptions,8
ccu,hold_slack_ns,0.006846
ccu,max_delays_ns,2.811
ccu,period_ns,0.937
ccu,power_mw,138.562
ccu,setup_slack_ns,0.031318
ccu,synth_cells,37283
ccu,timed_endpoints,48842
ccu,wire_length_um,422759
ccu_1200,bench_clear_primitive_cycles,8
ccu_1200,bench_descent_step_cycles,4
ccu_1200,bench_queue_peak_entries,16
ccu_1200,cell_area_um2,8530.8
ccu_1200,core_area_um2,39780.8
ccu_1200,die_area_um2,41154.8
ccu_1200,excepted_endpoints,4
ccu_1200,exceptions,8
ccu_1200,hold_slack_ns,0.004066
ccu_1200,max_delays_ns,2.499
ccu_1200,period_ns,0.833
ccu_1200,power_mw,77.8558
ccu_1200,setup_slack_ns,0.027486
ccu_1200,synth_cells,42183
ccu_1200,timed_endpoints,55936
ccu_1200,wire_length_um,448492
ccu_compact,bench_clear_primitive_cycles,8
ccu_compact,bench_descent_step_cycles,4
ccu_compact,bench_queue_peak_entries,16
ccu_compact,cell_area_um2,7770.4
ccu_compact,core_area_um2,33635.4
ccu_compact,die_area_um2,34899.7
ccu_compact,excepted_endpoints,4
ccu_compact,exceptions,8
ccu_compact,hold_slack_ns,0.007446
ccu_compact,max_delays_ns,2.811
ccu_compact,period_ns,0.937
ccu_compact,power_mw,75.4798
ccu_compact,setup_slack_ns,0.051169
ccu_compact,synth_cells,37563
ccu_compact,timed_endpoints,49214
ccu_compact,wire_length_um,488424
ccu_eco1,bench_clear_primitive_cycles,8
ccu_eco1,bench_descent_step_cycles,4
ccu_eco1,bench_queue_peak_entries,16
ccu_eco1,cell_area_um2,7549.06
ccu_eco1,core_area_um2,39780.8
ccu_eco1,die_area_um2,41154.8
ccu_eco1,excepted_endpoints,4
ccu_eco1,exceptions,8
ccu_eco1,hold_slack_ns,0.006394
ccu_eco1,max_delays_ns,2.811
ccu_eco1,period_ns,0.937
ccu_eco1,power_mw,138.605
ccu_eco1,setup_slack_ns,0.031554
ccu_eco1,synth_cells,37559
ccu_eco1,timed_endpoints,48850
ccu_eco1,wire_length_um,430729
ccu_eco2,bench_clear_primitive_cycles,8
ccu_eco2,bench_descent_step_cycles,4
ccu_eco2,bench_queue_peak_entries,16
ccu_eco2,cell_area_um2,7770.4
ccu_eco2,core_area_um2,33635.4
ccu_eco2,die_area_um2,34899.7
ccu_eco2,excepted_endpoints,4
ccu_eco2,exceptions,8
ccu_eco2,hold_slack_ns,0.007446
ccu_eco2,max_delays_ns,2.811
ccu_eco2,period_ns,0.937
ccu_eco2,power_mw,75.4799
ccu_eco2,setup_slack_ns,0.051167
ccu_eco2,synth_cells,37407
ccu_eco2,timed_endpoints,49222
ccu_eco2,wire_length_um,489202
ccu_gated,bench_clear_primitive_cycles,8
ccu_gated,bench_descent_step_cycles,4
ccu_gated,bench_queue_peak_entries,16
ccu_gated,cell_area_um2,7586.7
ccu_gated,core_area_um2,39780.8
ccu_gated,die_area_um2,41154.8
ccu_gated,excepted_endpoints,4
ccu_gated,exceptions,8
ccu_gated,hold_slack_ns,0.00833
ccu_gated,max_delays_ns,2.811
ccu_gated,period_ns,0.937
ccu_gated,power_mw,74.9263
ccu_gated,setup_slack_ns,0.038954
ccu_gated,synth_cells,37563
ccu_gated,timed_endpoints,48878
ccu_gated,wire_length_um,420218
