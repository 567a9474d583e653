name,figure,value
mcfi_section,bench_cycles,37276
mcfi_section,bench_latency_cycles,46
mcfi_section,bench_quads_per_cycle,0.0625
mcfi_section,cell_area_um2,2728.31
mcfi_section,core_area_um2,38050.9
mcfi_section,die_area_um2,39742
mcfi_section,excepted_endpoints,0
mcfi_section,exceptions,5
mcfi_section,hold_slack_ns,0.011314
mcfi_section,period_ns,0.842
mcfi_section,power_mw,127.693
mcfi_section,setup_slack_ns,0.038559
mcfi_section,synth_cells,12050
mcfi_section,timed_endpoints,32323
mcfi_section,wire_length_um,210463
mcfi_top,bench_cycles,39102
mcfi_top,bench_pixels_per_cycle,2
mcfi_top,bench_steady_end_ns,33747.1
mcfi_top,bench_steady_start_ns,3473.8
mcfi_top,cell_area_um2,2528.8
mcfi_top,core_area_um2,515864
mcfi_top,die_area_um2,516961
mcfi_top,excepted_endpoints,3993
mcfi_top,exceptions,36
mcfi_top,hold_slack_ns,0.007188
mcfi_top,max_delays_ns,52.879
mcfi_top,period_ns,5
mcfi_top,power_mw,1038.26
mcfi_top,setup_slack_ns,0.026421
mcfi_top,synth_cells,7714
mcfi_top,timed_endpoints,24049
mcfi_top,wire_length_um,619259
mcfi_top_eco,bench_cycles,39107
mcfi_top_eco,bench_pixels_per_cycle,2
mcfi_top_eco,bench_steady_end_ns,33677.2
mcfi_top_eco,bench_steady_start_ns,3404
mcfi_top_eco,cell_area_um2,2430.05
mcfi_top_eco,core_area_um2,515864
mcfi_top_eco,die_area_um2,516961
mcfi_top_eco,excepted_endpoints,3944
mcfi_top_eco,exceptions,31
mcfi_top_eco,hold_slack_ns,0.007254
mcfi_top_eco,max_delays_ns,52.879
mcfi_top_eco,period_ns,5
mcfi_top_eco,power_mw,1039.45
mcfi_top_eco,setup_slack_ns,0.025133
mcfi_top_eco,synth_cells,7613
mcfi_top_eco,timed_endpoints,12893
mcfi_top_eco,wire_length_um,615455
