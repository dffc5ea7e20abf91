name,figure,value
minotaur_dg,bench_data_bits_per_cycle,2048
minotaur_dg,bench_full_load_from_ns,5540
minotaur_dg,bench_full_load_to_ns,7531
minotaur_dg,bench_idle_from_ns,4436
minotaur_dg,bench_idle_to_ns,5526
minotaur_dg,bench_latency_cycles,8
minotaur_dg,bench_random_data_from_ns,8001
minotaur_dg,bench_random_data_to_ns,9992
minotaur_dg,bench_two_tiles_from_ns,5555
minotaur_dg,bench_two_tiles_to_ns,7546
minotaur_dg,cell_area_um2,3298.65
minotaur_dg,core_area_um2,193168
minotaur_dg,data_rate_gbps,2253.03
minotaur_dg,die_area_um2,196091
minotaur_dg,excepted_endpoints,3894
minotaur_dg,exceptions,15
minotaur_dg,hold_slack_ns,0.013975
minotaur_dg,max_delays_ns,0.909
minotaur_dg,period_ns,0.909
minotaur_dg,power_mw,129.878
minotaur_dg,setup_slack_ns,0.047214
minotaur_dg,synth_cells,10867
minotaur_dg,timed_endpoints,40949
minotaur_dg,wire_length_um,601421
minotaur_tile,bench_data_bits_per_cycle,2048
minotaur_tile,bench_full_load_from_ns,5540
minotaur_tile,bench_full_load_to_ns,7531
minotaur_tile,bench_idle_from_ns,4436
minotaur_tile,bench_idle_to_ns,5526
minotaur_tile,bench_latency_cycles,8
minotaur_tile,bench_random_data_from_ns,8001
minotaur_tile,bench_random_data_to_ns,9992
minotaur_tile,bench_two_tiles_from_ns,5555
minotaur_tile,bench_two_tiles_to_ns,7546
minotaur_tile,cell_area_um2,3056.2
minotaur_tile,core_area_um2,6073.44
minotaur_tile,die_area_um2,6470.02
minotaur_tile,excepted_endpoints,0
minotaur_tile,exceptions,2
minotaur_tile,hold_slack_ns,0.012399
minotaur_tile,period_ns,0.909
minotaur_tile,power_mw,11.8986
minotaur_tile,setup_slack_ns,0.057664
minotaur_tile,synth_cells,17195
minotaur_tile,timed_endpoints,13668
minotaur_tile,wire_length_um,155555
