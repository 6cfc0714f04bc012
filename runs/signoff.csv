name,figure,value
rsr_channel,bench_accept_beats_per_kcycle,993
rsr_channel,bench_cycles,2939
rsr_channel,cell_area_um2,22174.3
rsr_channel,core_area_um2,37937.9
rsr_channel,die_area_um2,38388.6
rsr_channel,excepted_endpoints,764
rsr_channel,exceptions,6
rsr_channel,hold_slack_ns,0.004582
rsr_channel,max_delays_ns,0.185
rsr_channel,period_ns,0.68966
rsr_channel,power_mw,92.2804
rsr_channel,setup_slack_ns,-0.216243
rsr_channel,synth_cells,85344
rsr_channel,timed_endpoints,104288
rsr_channel,wire_length_um,1.0441e+06
