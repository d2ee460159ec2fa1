name,figure,value
sdigw,bench_ingress_beats_per_kcycle,1000
sdigw,bench_playout_latency_clk_vid,23
sdigw,bench_playout_latency_clk_vid4,5
sdigw,bench_playout_pixels_per_kcycle,16000
sdigw,cell_area_um2,860415
sdigw,core_area_um2,7.33696e+06
sdigw,die_area_um2,7.38932e+06
sdigw,excepted_endpoints,240
sdigw,exceptions,11
sdigw,hold_slack_ns,0.055109
sdigw,max_delays_ns,12.8
sdigw,period_ns,12.8
sdigw,power_mw,177.377
sdigw,setup_slack_ns,0.036522
sdigw,synth_cells,41923
sdigw,timed_endpoints,72142
sdigw,wire_length_um,5.47574e+06
