name,figure,value
sdigw,bench_ingress_beats_per_kcycle,1000
sdigw,bench_playout_latency_clk_vid,23
sdigw,bench_playout_latency_clk_vid4,5
sdigw,bench_playout_pixels_per_kcycle,16000
sdigw,cell_area_um2,862313
sdigw,core_area_um2,7.33696e+06
sdigw,die_area_um2,7.38932e+06
sdigw,excepted_endpoints,236
sdigw,exceptions,11
sdigw,hold_slack_ns,0.059776
sdigw,max_delays_ns,12.8
sdigw,period_ns,12.8
sdigw,power_mw,177.549
sdigw,setup_slack_ns,0.501187
sdigw,synth_cells,42003
sdigw,timed_endpoints,72135
sdigw,wire_length_um,5.52147e+06
