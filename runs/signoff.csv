name,figure,value
wde,bench_row_cycles,1024
wde,bench_stream_bits_per_weight,14.6813
wde,cell_area_um2,13132.3
wde,core_area_um2,40178.3
wde,die_area_um2,42037.1
wde,excepted_endpoints,408
wde,exceptions,15
wde,hold_slack_ns,0.004009
wde,max_delays_ns,11
wde,period_ns,1
wde,power_mw,97.3128
wde,setup_slack_ns,0.009748
wde,synth_cells,93461
wde,timed_endpoints,47074
wde,wire_length_um,617192
