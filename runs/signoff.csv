name,figure,value
lugworm,bench_bist_cycles,5133
lugworm,bench_latency_cycles,4974
lugworm,bench_line_cycles,512
lugworm,cell_area_um2,964727
lugworm,core_area_um2,3.63421e+06
lugworm,die_area_um2,3.6864e+06
lugworm,excepted_endpoints,228114
lugworm,exceptions,29
lugworm,hold_slack_ns,0.042419
lugworm,max_delays_ns,8.333
lugworm,multicycles,4
lugworm,period_ns,8.333
lugworm,power_mw,54.5127
lugworm,setup_slack_ns,0.137804
lugworm,synth_cells,89038
lugworm,timed_endpoints,131547
lugworm,wire_length_um,3.57827e+06
