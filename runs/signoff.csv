name,figure,value
weidenbach_cmp,bench_inner_stall_cycles,0
weidenbach_cmp,bench_tile_stall_cycles,512
weidenbach_cmp,cell_area_um2,5527.1
weidenbach_cmp,core_area_um2,24056
weidenbach_cmp,die_area_um2,25434.9
weidenbach_cmp,excepted_endpoints,1652
weidenbach_cmp,exceptions,11
weidenbach_cmp,hold_slack_ns,0.01045
weidenbach_cmp,max_delays_ns,11.0417
weidenbach_cmp,period_ns,1.0417
weidenbach_cmp,power_mw,128.198
weidenbach_cmp,setup_slack_ns,0.127491
weidenbach_cmp,synth_cells,26554
weidenbach_cmp,timed_endpoints,31006
weidenbach_cmp,wire_length_um,226817
