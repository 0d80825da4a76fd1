name,figure,value
dfr,bench_cycles,12404
dfr,bench_words_per_cycle,1
dfr,cell_area_um2,9288.51
dfr,core_area_um2,14495.3
dfr,die_area_um2,43376.3
dfr,excepted_endpoints,184
dfr,exceptions,14
dfr,hold_slack_ns,0.006285
dfr,logic_power_to_release_2_1,0.780999
dfr,max_delays_ns,0.888889
dfr,period_ns,0.888889
dfr,power_mw,94.5812
dfr,setup_slack_ns,0.161879
dfr,synth_cells,49459
dfr,timed_endpoints,53691
dfr,wire_length_um,815931
dfr_1g25,bench_cycles,12404
dfr_1g25,bench_words_per_cycle,1
dfr_1g25,cell_area_um2,9288.51
dfr_1g25,core_area_um2,14495.3
dfr_1g25,die_area_um2,43376.3
dfr_1g25,excepted_endpoints,184
dfr_1g25,exceptions,14
dfr_1g25,hold_slack_ns,0.006285
dfr_1g25,max_delays_ns,0.8
dfr_1g25,period_ns,0.8
dfr_1g25,power_mw,97.7583
dfr_1g25,setup_slack_ns,0.07299
dfr_1g25,synth_cells,49459
dfr_1g25,timed_endpoints,53691
dfr_1g25,wire_length_um,815931
dfr_m8_1g25,bench_cycles,12959
dfr_m8_1g25,bench_words_per_cycle,1
dfr_m8_1g25,cell_area_um2,9487.93
dfr_m8_1g25,core_area_um2,14495.3
dfr_m8_1g25,die_area_um2,43376.3
dfr_m8_1g25,excepted_endpoints,184
dfr_m8_1g25,exceptions,14
dfr_m8_1g25,hold_slack_ns,0.004316
dfr_m8_1g25,max_delays_ns,0.8
dfr_m8_1g25,period_ns,0.8
dfr_m8_1g25,power_mw,96.8414
dfr_m8_1g25,setup_slack_ns,0.039045
dfr_m8_1g25,synth_cells,51332
dfr_m8_1g25,timed_endpoints,53547
dfr_m8_1g25,wire_length_um,891978
