name,figure,value
extractor,bench_cycles,18432
extractor,bench_input_stall_cycles,0
extractor,bench_pixels_per_cycle,4
extractor,bench_window_end_ns,19349.3
extractor,bench_window_start_ns,1655.52
extractor,cell_area_um2,11392.8
extractor,core_area_um2,47104.8
extractor,die_area_um2,49112.9
extractor,excepted_endpoints,256
extractor,exceptions,16
extractor,hold_slack_ns,0.006044
extractor,max_delays_ns,0.96
extractor,period_ns,0.96
extractor,power_mw,84.4083
extractor,setup_slack_ns,0.007449
extractor,synth_cells,82447
extractor,timed_endpoints,37725
extractor,wire_length_um,600705
extractor_eco,bench_cycles,18432
extractor_eco,bench_input_stall_cycles,0
extractor_eco,bench_pixels_per_cycle,4
extractor_eco,bench_window_end_ns,19349.3
extractor_eco,bench_window_start_ns,1655.52
extractor_eco,cell_area_um2,11401.9
extractor_eco,core_area_um2,47104.8
extractor_eco,die_area_um2,49112.9
extractor_eco,excepted_endpoints,256
extractor_eco,exceptions,16
extractor_eco,hold_slack_ns,0.006044
extractor_eco,max_delays_ns,0.96
extractor_eco,period_ns,0.96
extractor_eco,power_mw,84.412
extractor_eco,setup_slack_ns,0.007449
extractor_eco,synth_cells,81560
extractor_eco,timed_endpoints,37725
extractor_eco,wire_length_um,601926
