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
gilmer_fhb_deep,cell_area_um2,920373
gilmer_fhb_deep,core_area_um2,4.49747e+06
gilmer_fhb_deep,die_area_um2,8.364e+06
gilmer_fhb_deep,excepted_endpoints,8108
gilmer_fhb_deep,exceptions,14
gilmer_fhb_deep,hold_slack_ns,0.084281
gilmer_fhb_deep,max_delays_ns,8.138
gilmer_fhb_deep,period_ns,8.138
gilmer_fhb_deep,power_mw,23.3557
gilmer_fhb_deep,setup_slack_ns,0.33288
gilmer_fhb_deep,synth_cells,33582
gilmer_fhb_deep,timed_endpoints,66586
gilmer_fhb_deep,wire_length_um,4.33898e+06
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
