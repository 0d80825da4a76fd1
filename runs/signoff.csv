name,figure,value
dfr,bench_cycles,12404
dfr,bench_words_per_cycle,1
dfr,cell_area_um2,9446.92
dfr,core_area_um2,14495.3
dfr,die_area_um2,43376.3
dfr,excepted_endpoints,188
dfr,exceptions,14
dfr,hold_slack_ns,0.00513
dfr,logic_power_to_release_2_1,0.793047
dfr,max_delays_ns,0.888889
dfr,period_ns,0.888889
dfr,power_mw,95.0178
dfr,setup_slack_ns,0.083123
dfr,synth_cells,49416
dfr,timed_endpoints,53691
dfr,wire_length_um,822413
