name,figure,value
sdigw,bench_ingress_beats_per_kcycle,1000
sdigw,bench_playout_latency_clk_vid,23
sdigw,bench_playout_latency_clk_vid4,5
sdigw,bench_playout_pixels_per_kcycle,16000
sdigw,cell_area_um2,854473
sdigw,core_area_um2,7.33696e+06
sdigw,die_area_um2,7.38932e+06
sdigw,excepted_endpoints,226
sdigw,exceptions,11
sdigw,hold_slack_ns,-0.629736
sdigw,max_delays_ns,12.8
sdigw,period_ns,12.8
sdigw,power_mw,182.139
sdigw,setup_slack_ns,-1.87045
sdigw,synth_cells,50824
sdigw,timed_endpoints,71767
sdigw,wire_length_um,6.09776e+06
