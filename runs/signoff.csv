name,figure,value
gilmer_fhb,bench_basic_frame_interval_cycles,32
gilmer_fhb,bench_ingress_word_interval_cycles,2.99
gilmer_fhb,bench_playout_latency_cycles,7
gilmer_fhb,cell_area_um2,860144
gilmer_fhb,core_area_um2,3.34427e+06
gilmer_fhb,die_area_um2,6.97e+06
gilmer_fhb,excepted_endpoints,7518
gilmer_fhb,exceptions,14
gilmer_fhb,hold_slack_ns,0.089808
gilmer_fhb,max_delays_ns,8.138
gilmer_fhb,period_ns,8.138
gilmer_fhb,power_mw,22.8523
gilmer_fhb,setup_slack_ns,0.38557
gilmer_fhb,synth_cells,30798
gilmer_fhb,timed_endpoints,63362
gilmer_fhb,wire_length_um,3.97756e+06
gilmer_fhb_deep,bench_basic_frame_interval_cycles,32
gilmer_fhb_deep,bench_ingress_word_interval_cycles,2.99
gilmer_fhb_deep,bench_playout_latency_cycles,7
gilmer_fhb_deep,cell_area_um2,934186
gilmer_fhb_deep,core_area_um2,4.49747e+06
gilmer_fhb_deep,die_area_um2,8.364e+06
gilmer_fhb_deep,excepted_endpoints,8110
gilmer_fhb_deep,exceptions,14
gilmer_fhb_deep,hold_slack_ns,0.100146
gilmer_fhb_deep,max_delays_ns,8.138
gilmer_fhb_deep,period_ns,8.138
gilmer_fhb_deep,power_mw,24.0773
gilmer_fhb_deep,setup_slack_ns,0.369654
gilmer_fhb_deep,synth_cells,33574
gilmer_fhb_deep,timed_endpoints,66603
gilmer_fhb_deep,wire_length_um,4.32244e+06
gilmer_fhb_eco2,bench_basic_frame_interval_cycles,32
gilmer_fhb_eco2,bench_ingress_word_interval_cycles,2.99
gilmer_fhb_eco2,bench_playout_latency_cycles,7
gilmer_fhb_eco2,cell_area_um2,860144
gilmer_fhb_eco2,core_area_um2,3.34427e+06
gilmer_fhb_eco2,die_area_um2,6.97e+06
gilmer_fhb_eco2,excepted_endpoints,7518
gilmer_fhb_eco2,exceptions,14
gilmer_fhb_eco2,hold_slack_ns,0.089808
gilmer_fhb_eco2,max_delays_ns,8.138
gilmer_fhb_eco2,period_ns,8.138
gilmer_fhb_eco2,power_mw,22.8525
gilmer_fhb_eco2,setup_slack_ns,0.38557
gilmer_fhb_eco2,synth_cells,30886
gilmer_fhb_eco2,timed_endpoints,63362
gilmer_fhb_eco2,wire_length_um,3.97844e+06
gilmer_fhb_release14,bench_basic_frame_interval_cycles,32
gilmer_fhb_release14,bench_ingress_word_interval_cycles,2.99
gilmer_fhb_release14,bench_playout_latency_cycles,7
gilmer_fhb_release14,cell_area_um2,865233
gilmer_fhb_release14,core_area_um2,3.34427e+06
gilmer_fhb_release14,die_area_um2,6.97e+06
gilmer_fhb_release14,excepted_endpoints,7506
gilmer_fhb_release14,exceptions,14
gilmer_fhb_release14,hold_slack_ns,0.068249
gilmer_fhb_release14,max_delays_ns,8.138
gilmer_fhb_release14,period_ns,8.138
gilmer_fhb_release14,power_mw,22.8674
gilmer_fhb_release14,setup_slack_ns,0.333108
gilmer_fhb_release14,synth_cells,30910
gilmer_fhb_release14,timed_endpoints,63371
gilmer_fhb_release14,wire_length_um,3.83795e+06
