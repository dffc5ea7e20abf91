name,figure,value
minotaur_tile,bench_data_bits_per_cycle,2048
minotaur_tile,bench_latency_cycles,8
minotaur_tile,cell_area_um2,3036.07
minotaur_tile,core_area_um2,5029.15
minotaur_tile,die_area_um2,5390.74
minotaur_tile,excepted_endpoints,0
minotaur_tile,exceptions,2
minotaur_tile,hold_slack_ns,0.011347
minotaur_tile,period_ns,0.909
minotaur_tile,power_mw,3.07674
minotaur_tile,setup_slack_ns,0.043869
minotaur_tile,synth_cells,17195
minotaur_tile,timed_endpoints,13668
minotaur_tile,wire_length_um,151199
