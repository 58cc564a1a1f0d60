run,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2
fixes_base,finish,0.0187,0.0,0.0079,72,0,23518
fixes_a_port_buffers_scan_order,finish,0.0162,0.0,0.0088,42,0,23105
fixes_b_region_whole_strip,finish (SE slew check failed),0.0373,0.0,0.0062,99,0,23146
fixes_d_scan_enable_case_lifted,finish,0.0262,0.0,0.0074,52,0,23089
fixes_c_region_whole_strip,finish,0.0331,0.0,0.0036,62,0,23205
fixes_e_region_under_pins,finish,0.0303,0.0,0.0091,22,0,23066
fixes_f_port_buffers_kept,finish,0.0230,0.0,0.0046,25,0,23111
place_first,place,0.0436,0.0,,11,,
route_first,finish,0.0185,0.0,0.0080,19,0,
depth48_first_route,finish,0.0240,0.0,0.0053,,0,23518
signoff_whole_first,finish,0.0328,0.0,0.0031,25,0,23111
signoff_8a9ca3a,finish,0.0187,0.0,0.0072,,0,23090
scan_before_6a6d8d9,finish,0.0211,0.0,0.0080,37,0,23090
scan_balance,finish,0.0249,0.0,0.0083,47,0,23077
closure_first_rebuild,finish,0.0148,0.0,0.0068,,0,
closure_hold_behind_ports,finish,0.0205,0.0,0.0040,,0,
closure_hold_margin_15,finish,0.0253,0.0,0.0082,23,0,23172
closure_signoff_56726ac,finish,0.0313,0.0,0.0068,23,0,23172
release_1_0_24796a5,finish,0.0313,0.0,0.0068,23,0,23172
eco1_record,finish,0.0316,0.0,0.0064,1,0,23191
release_1_1_5aaf4d1,finish,0.0316,0.0,0.0064,1,0,23191
release_1_2_record,finish,0.0390,0.0,0.0083,51,0,23228
release_1_2_0a8c634,finish,0.0390,0.0,0.0083,51,0,23228
release_1_3_record,finish,0.0275,0.0,0.0041,35,0,24173
release_1_3_8a8b49d,finish,0.0275,0.0,0.0041,35,0,24173
compact_attempt1_west_strip,place,0.0055,0.0,,,,22776
compact_attempt2_queue_flops,global_route,0.0478,0.0,,124,,22820
compact_attempt3_queue_write_cone,global_route,-0.0877,,,596,,
compact_attempt4_queue_read_mux,global_route,0.0389,0.0,,11,,22820
compact_no_spares_no_clones,finish,0.0246,,,83,0,23281
release_1_4_5d495cf,finish,0.0512,0.0,0.0074,83,0,23402
release_1_4_89df95d,finish,0.0512,0.0,0.0074,83,0,23402
eco2_attempt1_top_m4,route,,,,,128411,23402
eco2_attempt2_guides_m2_m4,finish,0.0512,0.0,0.0074,,0,23402
eco2_attempt3_hold_m2_m3,finish,0.0512,0.0,0.0074,,0,23402
eco2_attempt4_keep_gained,finish,,,,,0,23402
eco2_attempt5_low_nets,finish,,,,,0,23402
eco2_release_layout,finish,0.0512,0.0,0.0074,,0,23402
release_1_5_record_078cd87,finish,0.0512,0.0,0.0074,,0,23402
release_1_5_release_bc38f5d,finish,0.0512,0.0,0.0074,,0,23402
release_1_5_clean_bc38f5d,finish,,,,,,23402
release_1_5_signoff_eco2_1aacc73,finish,0.0512,0.0,0.0074,,0,23402
release_1_5_clean_25ccb07,finish,0.0512,0.0,0.0074,,0,23402
