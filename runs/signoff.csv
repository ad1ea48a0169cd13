name,figure,value
txp,bench_cut_through_cycles,6
txp,bench_cycles,9611
txp,bench_queued_first_word_cycles,6
txp,bench_queued_ringout_words_per_cycle,1
txp,bench_ringout_words_per_cycle,1
txp,bench_saturated_from_ns,15587.5
txp,bench_saturated_to_ns,114712
txp,bench_short_ringout_words_per_cycle,1
txp,cell_area_um2,549029
txp,core_area_um2,6.13132e+06
txp,die_area_um2,6.2396e+06
txp,excepted_endpoints,6886
txp,exceptions,14
txp,hold_slack_ns,0.053091
txp,max_delays_ns,12.5
txp,period_ns,12.5
txp,power_mw,156.446
txp,setup_slack_ns,0
txp,synth_cells,38901
txp,timed_endpoints,42242
txp,wire_length_um,4.286e+06
