name,figure,value
dunkeld_im,bench_cycles,53383
dunkeld_im,bench_cycles_per_snapshot,8
dunkeld_im,bench_egress_first_ns,57840
dunkeld_im,bench_egress_last_ns,426544
dunkeld_im,bench_latency_cycles,7200
dunkeld_im,bench_longest_ingress_stall_cycles,1383
dunkeld_im,bench_most_beats_held,1029
dunkeld_im,cell_area_um2,2.60615e+06
dunkeld_im,core_area_um2,6.20579e+06
dunkeld_im,die_area_um2,6.31343e+06
dunkeld_im,excepted_endpoints,6
dunkeld_im,exceptions,6
dunkeld_im,hold_slack_ns,0.047593
dunkeld_im,max_delays_ns,8
dunkeld_im,period_ns,8
dunkeld_im,power_mw,82.7861
dunkeld_im,setup_slack_ns,0.357165
dunkeld_im,synth_cells,135198
dunkeld_im,timed_endpoints,81450
dunkeld_im,wire_length_um,1.0468e+07
dunkeld_im_b,bench_cycles,53383
dunkeld_im_b,bench_cycles_per_snapshot,8
dunkeld_im_b,bench_egress_first_ns,57840
dunkeld_im_b,bench_egress_last_ns,426544
dunkeld_im_b,bench_latency_cycles,7200
dunkeld_im_b,bench_longest_ingress_stall_cycles,1383
dunkeld_im_b,bench_most_beats_held,1029
dunkeld_im_b,cell_area_um2,2.60685e+06
dunkeld_im_b,cells_changed,111
dunkeld_im_b,core_area_um2,6.20579e+06
dunkeld_im_b,die_area_um2,6.31343e+06
dunkeld_im_b,excepted_endpoints,6
dunkeld_im_b,exceptions,6
dunkeld_im_b,hold_slack_ns,0.027606
dunkeld_im_b,max_delays_ns,8
dunkeld_im_b,period_ns,8
dunkeld_im_b,power_mw,82.7911
dunkeld_im_b,setup_slack_ns,0.355073
dunkeld_im_b,synth_cells,135198
dunkeld_im_b,timed_endpoints,81450
dunkeld_im_b,wire_length_um,1.04693e+07
