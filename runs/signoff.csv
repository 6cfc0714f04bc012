name,figure,value
otley_rsr,bench_accept_beats_per_kcycle,483
otley_rsr,bench_cycles,3603
otley_rsr,bench_dat_flits_per_kcycle,4000
otley_rsr,bench_header_cycles,10
otley_rsr,cell_area_um2,27157.2
otley_rsr,core_area_um2,414382
otley_rsr,die_area_um2,420079
otley_rsr,excepted_endpoints,336
otley_rsr,exceptions,10
otley_rsr,hold_slack_ns,-0.009505
otley_rsr,max_delays_ns,0.68966
otley_rsr,period_ns,0.68966
otley_rsr,power_mw,866.34
otley_rsr,setup_slack_ns,-0.176836
otley_rsr,synth_cells,70723
otley_rsr,timed_endpoints,117232
otley_rsr,wire_length_um,2.22807e+06
rsr_channel,bench_accept_beats_per_kcycle,600
rsr_channel,bench_cycles,55577
rsr_channel,cell_area_um2,23557.4
rsr_channel,core_area_um2,38649.8
rsr_channel,die_area_um2,39107.1
rsr_channel,excepted_endpoints,764
rsr_channel,exceptions,6
rsr_channel,hold_slack_ns,0.004951
rsr_channel,max_delays_ns,0.25
rsr_channel,period_ns,0.68966
rsr_channel,power_mw,91.7022
rsr_channel,setup_slack_ns,-0.213765
rsr_channel,synth_cells,88258
rsr_channel,timed_endpoints,105788
rsr_channel,wire_length_um,1.18445e+06
