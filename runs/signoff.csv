name,figure,value
mcfi_section,bench_cycles,37276
mcfi_section,bench_latency_cycles,46
mcfi_section,bench_quads_per_cycle,0.0625
mcfi_section,cell_area_um2,2732.28
mcfi_section,core_area_um2,38050.9
mcfi_section,die_area_um2,39742
mcfi_section,excepted_endpoints,0
mcfi_section,exceptions,4
mcfi_section,hold_slack_ns,0.005471
mcfi_section,period_ns,0.842
mcfi_section,power_mw,127.895
mcfi_section,setup_slack_ns,0.029128
mcfi_section,synth_cells,12172
mcfi_section,timed_endpoints,18968
mcfi_section,wire_length_um,212928
