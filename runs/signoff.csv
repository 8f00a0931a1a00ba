name,figure,value
msch,bench_accept_interval,1
msch,bench_hit_column_interval,3
msch,bench_turnover_cycles,22
msch,cell_area_um2,2465.39
msch,core_area_um2,83127.9
msch,die_area_um2,83127.9
msch,excepted_endpoints,336
msch,exceptions,14
msch,hold_slack_ns,0.010123
msch,max_delays_ns,1.25
msch,period_ns,1.25
msch,power_mw,55.5494
msch,setup_slack_ns,0.083373
msch,synth_cells,9053
msch,timed_endpoints,18652
msch,wire_length_um,241040
msch_900,bench_accept_interval,1
msch_900,bench_hit_column_interval,3
msch_900,bench_turnover_cycles,22
msch_900,cell_area_um2,2593.13
msch_900,core_area_um2,83127.9
msch_900,die_area_um2,83127.9
msch_900,excepted_endpoints,336
msch_900,exceptions,14
msch_900,hold_slack_ns,0.006045
msch_900,max_delays_ns,1.111
msch_900,period_ns,1.111
msch_900,power_mw,62.5028
msch_900,setup_slack_ns,0.073474
msch_900,synth_cells,9226
msch_900,timed_endpoints,18670
msch_900,wire_length_um,256188
msch_channel,bench_accept_interval,1
msch_channel,bench_hit_column_interval,3
msch_channel,cell_area_um2,4331.06
msch_channel,core_area_um2,7688.18
msch_channel,die_area_um2,8071.81
msch_channel,excepted_endpoints,0
msch_channel,exceptions,2
msch_channel,hold_slack_ns,0.012041
msch_channel,period_ns,1.25
msch_channel,power_mw,6.68125
msch_channel,setup_slack_ns,0.07194
msch_channel,synth_cells,26031
msch_channel,timed_endpoints,19056
msch_channel,wire_length_um,172725
msch_channel_900,bench_accept_interval,1
msch_channel_900,bench_hit_column_interval,3
msch_channel_900,cell_area_um2,4402.4
msch_channel_900,core_area_um2,7688.18
msch_channel_900,die_area_um2,8071.81
msch_channel_900,excepted_endpoints,0
msch_channel_900,exceptions,2
msch_channel_900,hold_slack_ns,0.011607
msch_channel_900,period_ns,1.111
msch_channel_900,power_mw,7.49322
msch_channel_900,setup_slack_ns,0.07595
msch_channel_900,synth_cells,25982
msch_channel_900,timed_endpoints,19058
msch_channel_900,wire_length_um,172261
msch_channel_e6,bench_accept_interval,1
msch_channel_e6,bench_hit_column_interval,3
msch_channel_e6,cell_area_um2,7004.67
msch_channel_e6,core_area_um2,12142
msch_channel_e6,die_area_um2,12623
msch_channel_e6,excepted_endpoints,0
msch_channel_e6,exceptions,2
msch_channel_e6,hold_slack_ns,0.010255
msch_channel_e6,period_ns,1.25
msch_channel_e6,power_mw,8.25277
msch_channel_e6,setup_slack_ns,0.108167
msch_channel_e6,synth_cells,41416
msch_channel_e6,timed_endpoints,27276
msch_channel_e6,wire_length_um,317318
msch_e6,bench_accept_interval,1
msch_e6,bench_hit_column_interval,3
msch_e6,bench_turnover_cycles,22
msch_e6,cell_area_um2,3168.37
msch_e6,core_area_um2,123914
msch_e6,die_area_um2,123914
msch_e6,excepted_endpoints,336
msch_e6,exceptions,14
msch_e6,hold_slack_ns,0.006613
msch_e6,max_delays_ns,1.25
msch_e6,period_ns,1.25
msch_e6,power_mw,68.5181
msch_e6,setup_slack_ns,0.03302
msch_e6,synth_cells,9069
msch_e6,timed_endpoints,18678
msch_e6,wire_length_um,287189
msch_eco,bench_accept_interval,1
msch_eco,bench_hit_column_interval,3
msch_eco,bench_turnover_cycles,22
msch_eco,cell_area_um2,2465.39
msch_eco,core_area_um2,83127.9
msch_eco,die_area_um2,83127.9
msch_eco,excepted_endpoints,336
msch_eco,exceptions,14
msch_eco,hold_slack_ns,0.009829
msch_eco,max_delays_ns,1.25
msch_eco,period_ns,1.25
msch_eco,power_mw,55.5494
msch_eco,setup_slack_ns,0.083371
msch_eco,synth_cells,9054
msch_eco,timed_endpoints,18652
msch_eco,wire_length_um,241324
