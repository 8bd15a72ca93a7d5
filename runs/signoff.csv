name,figure,value
lugworm,bench_bist_cycles,5133
lugworm,bench_latency_cycles,4974
lugworm,bench_line_cycles,512
lugworm,cell_area_um2,966857
lugworm,core_area_um2,3.63421e+06
lugworm,die_area_um2,3.6864e+06
lugworm,excepted_endpoints,228100
lugworm,exceptions,29
lugworm,hold_slack_ns,0.051265
lugworm,max_delays_ns,8.333
lugworm,multicycles,4
lugworm,period_ns,8.333
lugworm,power_mw,54.1574
lugworm,setup_slack_ns,0.102176
lugworm,synth_cells,89364
lugworm,timed_endpoints,131550
lugworm,wire_length_um,3.56937e+06
