name,figure,value
txp,bench_cut_through_cycles,6
txp,bench_cycles,9611
txp,bench_ringout_words_per_cycle,1
txp,bench_saturated_from_ns,15587.5
txp,bench_saturated_to_ns,114712
txp,bench_short_ringout_words_per_cycle,1
txp,cell_area_um2,518527
txp,core_area_um2,6.13132e+06
txp,die_area_um2,6.2396e+06
txp,excepted_endpoints,6912
txp,exceptions,14
txp,hold_slack_ns,0.144057
txp,max_delays_ns,12.5
txp,period_ns,12.5
txp,power_mw,156.32
txp,setup_slack_ns,0
txp,synth_cells,38466
txp,timed_endpoints,41931
txp,wire_length_um,4.0842e+06
txp_eco1,bench_cut_through_cycles,6
txp_eco1,bench_cycles,9611
txp_eco1,bench_queued_first_word_cycles,6
txp_eco1,bench_queued_ringout_words_per_cycle,1
txp_eco1,bench_ringout_words_per_cycle,1
txp_eco1,bench_saturated_from_ns,15587.5
txp_eco1,bench_saturated_to_ns,114712
txp_eco1,bench_short_ringout_words_per_cycle,1
txp_eco1,cell_area_um2,522641
txp_eco1,core_area_um2,6.13132e+06
txp_eco1,die_area_um2,6.2396e+06
txp_eco1,excepted_endpoints,6916
txp_eco1,exceptions,14
txp_eco1,hold_slack_ns,0.144132
txp_eco1,max_delays_ns,12.5
txp_eco1,period_ns,12.5
txp_eco1,power_mw,156.507
txp_eco1,setup_slack_ns,0
txp_eco1,synth_cells,38866
txp_eco1,timed_endpoints,41943
txp_eco1,wire_length_um,4.26616e+06
