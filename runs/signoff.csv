name,figure,value
attn_array,bench_group_cycles,1247
attn_array,bench_last_beat_cycles,1471
attn_array,cell_area_um2,7234.87
attn_array,core_area_um2,96039.3
attn_array,die_area_um2,97753.9
attn_array,excepted_endpoints,404
attn_array,exceptions,10
attn_array,hold_slack_ns,0.002178
attn_array,max_delays_ns,1.176
attn_array,period_ns,1.176
attn_array,power_mw,141.811
attn_array,setup_slack_ns,0.058776
attn_array,synth_cells,33611
attn_array,timed_endpoints,51522
attn_array,wire_length_um,268768
attn_tile,bench_group_cycles,1247
attn_tile,bench_last_beat_cycles,1471
attn_tile,cell_area_um2,2842.44
attn_tile,core_area_um2,4340.17
attn_tile,die_area_um2,4483.64
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.002486
attn_tile,period_ns,1.176
attn_tile,power_mw,6.55387
attn_tile,setup_slack_ns,0.074166
attn_tile,synth_cells,18211
attn_tile,timed_endpoints,10372
attn_tile,wire_length_um,102595
