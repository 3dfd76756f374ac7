name,figure,value
bank_pair,bench_accesses_per_cycle,8.12
bank_pair,bench_held_load_cycles,7
bank_pair,bench_hot_bank_load_cycles,9
bank_pair,bench_load_latency_cycles,6
bank_pair,bench_same_word_atomics_per_cycle,1
bank_pair,bench_shared_word_atomics_per_cycle,1
bank_pair,cell_area_um2,7368.92
bank_pair,core_area_um2,17841.3
bank_pair,die_area_um2,18640.3
bank_pair,excepted_endpoints,166
bank_pair,exceptions,6
bank_pair,hold_slack_ns,0.006964
bank_pair,max_delays_ns,1.111
bank_pair,period_ns,1.111
bank_pair,power_mw,39.8123
bank_pair,setup_slack_ns,0.0427
bank_pair,synth_cells,27653
bank_pair,timed_endpoints,54860
bank_pair,wire_length_um,488586
scratchpad,bench_accesses_per_cycle,8.12
scratchpad,bench_held_load_cycles,7
scratchpad,bench_hot_bank_load_cycles,9
scratchpad,bench_load_latency_cycles,6
scratchpad,bench_same_word_atomics_per_cycle,1
scratchpad,bench_shared_word_atomics_per_cycle,1
scratchpad,cell_area_um2,15348.6
scratchpad,core_area_um2,280081
scratchpad,die_area_um2,282511
scratchpad,excepted_endpoints,584
scratchpad,exceptions,17
scratchpad,hold_slack_ns,0.005756
scratchpad,max_delays_ns,16.111
scratchpad,period_ns,1.111
scratchpad,power_mw,388.122
scratchpad,setup_slack_ns,-0.044373
scratchpad,synth_cells,37161
scratchpad,timed_endpoints,59732
scratchpad,wire_length_um,2.89191e+06
