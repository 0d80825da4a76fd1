name,figure,value
dfr,bench_cycles,12404
dfr,bench_words_per_cycle,1
dfr,cell_area_um2,9350.59
dfr,core_area_um2,14495.3
dfr,die_area_um2,43376.3
dfr,excepted_endpoints,192
dfr,exceptions,19
dfr,hold_slack_ns,0.00779
dfr,logic_power_to_release_2_1,0.784838
dfr,max_delays_ns,0.888889
dfr,period_ns,0.888889
dfr,power_mw,94.7203
dfr,setup_slack_ns,0.151158
dfr,synth_cells,49489
dfr,timed_endpoints,81690
dfr,wire_length_um,811166
dfr_1g25,bench_cycles,12404
dfr_1g25,bench_words_per_cycle,1
dfr_1g25,cell_area_um2,9350.59
dfr_1g25,core_area_um2,14495.3
dfr_1g25,die_area_um2,43376.3
dfr_1g25,excepted_endpoints,192
dfr_1g25,exceptions,19
dfr_1g25,hold_slack_ns,0.00779
dfr_1g25,max_delays_ns,0.8
dfr_1g25,period_ns,0.8
dfr_1g25,power_mw,97.9154
dfr_1g25,setup_slack_ns,0.062269
dfr_1g25,synth_cells,49489
dfr_1g25,timed_endpoints,81690
dfr_1g25,wire_length_um,811166
dfr_m8_1g25,bench_cycles,12959
dfr_m8_1g25,bench_words_per_cycle,1
dfr_m8_1g25,cell_area_um2,9686.25
dfr_m8_1g25,core_area_um2,14495.3
dfr_m8_1g25,die_area_um2,43376.3
dfr_m8_1g25,excepted_endpoints,192
dfr_m8_1g25,exceptions,19
dfr_m8_1g25,hold_slack_ns,0.005024
dfr_m8_1g25,max_delays_ns,0.8
dfr_m8_1g25,period_ns,0.8
dfr_m8_1g25,power_mw,97.6334
dfr_m8_1g25,setup_slack_ns,0.047569
dfr_m8_1g25,synth_cells,50753
dfr_m8_1g25,timed_endpoints,81474
dfr_m8_1g25,wire_length_um,865369
