name,figure,value
weidenbach_cmp,bench_inner_stall_cycles,0
weidenbach_cmp,bench_tile_stall_cycles,512
weidenbach_cmp,cell_area_um2,4972
weidenbach_cmp,core_area_um2,24056
weidenbach_cmp,die_area_um2,25434.9
weidenbach_cmp,excepted_endpoints,1652
weidenbach_cmp,exceptions,11
weidenbach_cmp,hold_slack_ns,0.005189
weidenbach_cmp,max_delays_ns,11.0417
weidenbach_cmp,period_ns,1.0417
weidenbach_cmp,power_mw,127.867
weidenbach_cmp,setup_slack_ns,0.062687
weidenbach_cmp,synth_cells,26554
weidenbach_cmp,timed_endpoints,31006
weidenbach_cmp,wire_length_um,222105
weidenbach_cmp_1100,bench_inner_stall_cycles,0
weidenbach_cmp_1100,bench_tile_stall_cycles,512
weidenbach_cmp_1100,cell_area_um2,4975.63
weidenbach_cmp_1100,core_area_um2,24056
weidenbach_cmp_1100,die_area_um2,25434.9
weidenbach_cmp_1100,excepted_endpoints,1652
weidenbach_cmp_1100,exceptions,11
weidenbach_cmp_1100,hold_slack_ns,0.005489
weidenbach_cmp_1100,max_delays_ns,10.909
weidenbach_cmp_1100,period_ns,0.909
weidenbach_cmp_1100,power_mw,136.233
weidenbach_cmp_1100,setup_slack_ns,0.012429
weidenbach_cmp_1100,synth_cells,26554
weidenbach_cmp_1100,timed_endpoints,31006
weidenbach_cmp_1100,wire_length_um,222227
weidenbach_cmp_eco,bench_inner_stall_cycles,0
weidenbach_cmp_eco,bench_tile_stall_cycles,512
weidenbach_cmp_eco,cell_area_um2,4972
weidenbach_cmp_eco,core_area_um2,24056
weidenbach_cmp_eco,die_area_um2,25434.9
weidenbach_cmp_eco,excepted_endpoints,1652
weidenbach_cmp_eco,exceptions,11
weidenbach_cmp_eco,hold_slack_ns,0.005189
weidenbach_cmp_eco,max_delays_ns,11
weidenbach_cmp_eco,period_ns,1
weidenbach_cmp_eco,power_mw,130.488
weidenbach_cmp_eco,setup_slack_ns,0.022238
weidenbach_cmp_eco,synth_cells,26554
weidenbach_cmp_eco,timed_endpoints,31006
weidenbach_cmp_eco,wire_length_um,222105
weidenbach_cmp_metal,bench_inner_stall_cycles,0
weidenbach_cmp_metal,bench_tile_stall_cycles,512
weidenbach_cmp_metal,cell_area_um2,4972
weidenbach_cmp_metal,core_area_um2,24056
weidenbach_cmp_metal,die_area_um2,25434.9
weidenbach_cmp_metal,excepted_endpoints,1652
weidenbach_cmp_metal,exceptions,11
weidenbach_cmp_metal,hold_slack_ns,0.005367
weidenbach_cmp_metal,max_delays_ns,11
weidenbach_cmp_metal,period_ns,1
weidenbach_cmp_metal,power_mw,130.488
weidenbach_cmp_metal,setup_slack_ns,0.022238
weidenbach_cmp_metal,synth_cells,26374
weidenbach_cmp_metal,timed_endpoints,31006
weidenbach_cmp_metal,wire_length_um,222212
weidenbach_cmp_portrait,bench_inner_stall_cycles,0
weidenbach_cmp_portrait,bench_tile_stall_cycles,512
weidenbach_cmp_portrait,cell_area_um2,4926.23
weidenbach_cmp_portrait,core_area_um2,24048.9
weidenbach_cmp_portrait,die_area_um2,25427.6
weidenbach_cmp_portrait,excepted_endpoints,1652
weidenbach_cmp_portrait,exceptions,11
weidenbach_cmp_portrait,hold_slack_ns,0.004311
weidenbach_cmp_portrait,max_delays_ns,11
weidenbach_cmp_portrait,period_ns,1
weidenbach_cmp_portrait,power_mw,130.26
weidenbach_cmp_portrait,setup_slack_ns,0.027578
weidenbach_cmp_portrait,synth_cells,26554
weidenbach_cmp_portrait,timed_endpoints,31006
weidenbach_cmp_portrait,wire_length_um,230620
weidenbach_cmp_revc,bench_inner_stall_cycles,0
weidenbach_cmp_revc,bench_tile_stall_cycles,512
weidenbach_cmp_revc,cell_area_um2,5008.61
weidenbach_cmp_revc,core_area_um2,24056
weidenbach_cmp_revc,die_area_um2,25434.9
weidenbach_cmp_revc,excepted_endpoints,1652
weidenbach_cmp_revc,exceptions,11
weidenbach_cmp_revc,hold_slack_ns,0.003065
weidenbach_cmp_revc,max_delays_ns,11
weidenbach_cmp_revc,period_ns,1
weidenbach_cmp_revc,power_mw,96.8502
weidenbach_cmp_revc,setup_slack_ns,0.033033
weidenbach_cmp_revc,synth_cells,26438
weidenbach_cmp_revc,timed_endpoints,27274
weidenbach_cmp_revc,wire_length_um,229593
weidenbach_cmp_six,bench_inner_stall_cycles,0
weidenbach_cmp_six,bench_tile_stall_cycles,512
weidenbach_cmp_six,cell_area_um2,4351.05
weidenbach_cmp_six,core_area_um2,22778
weidenbach_cmp_six,die_area_um2,24120.3
weidenbach_cmp_six,excepted_endpoints,1652
weidenbach_cmp_six,exceptions,11
weidenbach_cmp_six,hold_slack_ns,0.005813
weidenbach_cmp_six,max_delays_ns,11
weidenbach_cmp_six,period_ns,1
weidenbach_cmp_six,power_mw,96.0929
weidenbach_cmp_six,setup_slack_ns,0.033684
weidenbach_cmp_six,synth_cells,22307
weidenbach_cmp_six,timed_endpoints,24962
weidenbach_cmp_six,wire_length_um,203514
