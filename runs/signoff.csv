name,figure,value
dunkeld_im,bench_cycles,53383
dunkeld_im,bench_cycles_per_snapshot,8
dunkeld_im,bench_egress_first_ns,57840
dunkeld_im,bench_egress_last_ns,426544
dunkeld_im,bench_latency_cycles,7200
dunkeld_im,bench_longest_ingress_stall_cycles,1383
dunkeld_im,bench_most_beats_held,1029
dunkeld_im,cell_area_um2,2.6189e+06
dunkeld_im,core_area_um2,6.20579e+06
dunkeld_im,die_area_um2,6.31343e+06
dunkeld_im,excepted_endpoints,4
dunkeld_im,exceptions,6
dunkeld_im,hold_slack_ns,0.061652
dunkeld_im,max_delays_ns,8
dunkeld_im,period_ns,8
dunkeld_im,power_mw,83.4355
dunkeld_im,setup_slack_ns,0.068686
dunkeld_im,synth_cells,135887
dunkeld_im,timed_endpoints,81425
dunkeld_im,wire_length_um,1.05079e+07
dunkeld_im_b,bench_cycles,53383
dunkeld_im_b,bench_cycles_per_snapshot,8
dunkeld_im_b,bench_egress_first_ns,57840
dunkeld_im_b,bench_egress_last_ns,426544
dunkeld_im_b,bench_latency_cycles,7200
dunkeld_im_b,bench_longest_ingress_stall_cycles,1383
dunkeld_im_b,bench_most_beats_held,1029
dunkeld_im_b,cell_area_um2,2.61969e+06
dunkeld_im_b,cells_changed,117
dunkeld_im_b,core_area_um2,6.20579e+06
dunkeld_im_b,die_area_um2,6.31343e+06
dunkeld_im_b,excepted_endpoints,4
dunkeld_im_b,exceptions,6
dunkeld_im_b,hold_slack_ns,0.041514
dunkeld_im_b,max_delays_ns,8
dunkeld_im_b,period_ns,8
dunkeld_im_b,power_mw,83.4437
dunkeld_im_b,setup_slack_ns,0.067858
dunkeld_im_b,synth_cells,135887
dunkeld_im_b,timed_endpoints,81425
dunkeld_im_b,wire_length_um,1.05094e+07
