name,figure,value
attn_array,bench_group_cycles,1247
attn_array,bench_last_beat_cycles,1471
attn_array,cell_area_um2,7383.33
attn_array,core_area_um2,96039.3
attn_array,die_area_um2,97753.9
attn_array,excepted_endpoints,408
attn_array,exceptions,10
attn_array,hold_slack_ns,0.004805
attn_array,max_delays_ns,1
attn_array,period_ns,1
attn_array,power_mw,166.887
attn_array,setup_slack_ns,0.033398
attn_array,synth_cells,34153
attn_array,timed_endpoints,51566
attn_array,wire_length_um,270968
attn_array_eco,bench_group_cycles,1247
attn_array_eco,bench_last_beat_cycles,1471
attn_array_eco,cell_area_um2,7315.4
attn_array_eco,core_area_um2,96039.3
attn_array_eco,die_area_um2,97753.9
attn_array_eco,excepted_endpoints,404
attn_array_eco,exceptions,10
attn_array_eco,hold_slack_ns,0.004636
attn_array_eco,max_delays_ns,1.176
attn_array_eco,period_ns,1.176
attn_array_eco,power_mw,141.411
attn_array_eco,setup_slack_ns,0.071308
attn_array_eco,synth_cells,33662
attn_array_eco,timed_endpoints,51526
attn_array_eco,wire_length_um,276193
attn_tile,bench_group_cycles,1247
attn_tile,bench_last_beat_cycles,1471
attn_tile,cell_area_um2,2929.03
attn_tile,core_area_um2,4340.17
attn_tile,die_area_um2,4483.64
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.002365
attn_tile,period_ns,1
attn_tile,power_mw,7.74845
attn_tile,setup_slack_ns,0.049091
attn_tile,synth_cells,18921
attn_tile,timed_endpoints,10372
attn_tile,wire_length_um,106454
