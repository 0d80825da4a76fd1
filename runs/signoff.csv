name,figure,value
dfr,bench_cycles,12404
dfr,bench_words_per_cycle,1
dfr,cell_area_um2,9207.79
dfr,core_area_um2,14495.3
dfr,die_area_um2,43376.3
dfr,excepted_endpoints,188
dfr,exceptions,14
dfr,hold_slack_ns,0.002463
dfr,max_delays_ns,0.888889
dfr,period_ns,0.888889
dfr,power_mw,150.652
dfr,setup_slack_ns,0.08191
dfr,synth_cells,47929
dfr,timed_endpoints,55287
dfr,wire_length_um,834334
