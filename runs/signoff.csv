name,figure,value
wde,bench_row_cycles,1024
wde,bench_stream_bits_per_weight,14.6813
wde,cell_area_um2,13087.2
wde,core_area_um2,40178.3
wde,die_area_um2,42037.1
wde,excepted_endpoints,408
wde,exceptions,15
wde,hold_slack_ns,0.002481
wde,max_delays_ns,11
wde,period_ns,1
wde,power_mw,93.5464
wde,setup_slack_ns,0.031454
wde,synth_cells,92419
wde,timed_endpoints,47074
wde,wire_length_um,603135
wde_b,bench_row_cycles,1024
wde_b,bench_stream_bits_per_weight,14.6813
wde_b,cell_area_um2,13094.8
wde_b,core_area_um2,40178.3
wde_b,die_area_um2,42037.1
wde_b,excepted_endpoints,408
wde_b,exceptions,15
wde_b,hold_slack_ns,0.002495
wde_b,max_delays_ns,11
wde_b,period_ns,1
wde_b,power_mw,93.6138
wde_b,setup_slack_ns,0.036874
wde_b,synth_cells,103513
wde_b,timed_endpoints,47074
wde_b,wire_length_um,603076
