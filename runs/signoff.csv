name,figure,value
minotaur_dg,bench_data_bits_per_cycle,2048
minotaur_dg,bench_latency_cycles,8
minotaur_dg,cell_area_um2,3294.06
minotaur_dg,core_area_um2,172723
minotaur_dg,data_rate_gbps,2253.03
minotaur_dg,die_area_um2,175427
minotaur_dg,excepted_endpoints,11194
minotaur_dg,exceptions,15
minotaur_dg,hold_slack_ns,0.002361
minotaur_dg,max_delays_ns,0.909
minotaur_dg,period_ns,0.909
minotaur_dg,power_mw,50.3354
minotaur_dg,setup_slack_ns,0.092548
minotaur_dg,synth_cells,10920
minotaur_dg,timed_endpoints,40710
minotaur_dg,wire_length_um,506138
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
