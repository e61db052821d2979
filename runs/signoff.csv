name,figure,value
melanite_btb,bench_cycles,7061
melanite_btb,bench_hit_record_share_pct,61.1
melanite_btb,bench_loop_latency_cycles,1
melanite_btb,bench_prediction_rate_pct,100
melanite_btb,bench_redirect_latency_cycles,4
melanite_btb,cell_area_um2,5023.79
melanite_btb,core_area_um2,14698.5
melanite_btb,die_area_um2,15795.9
melanite_btb,excepted_endpoints,498
melanite_btb,exceptions,23
melanite_btb,hold_slack_ns,0.011438
melanite_btb,max_delays_ns,1.25
melanite_btb,period_ns,1.25
melanite_btb,power_mw,81.8834
melanite_btb,setup_slack_ns,0.056998
melanite_btb,synth_cells,20416
melanite_btb,timed_endpoints,45090
melanite_btb,wire_length_um,226356
melanite_btb_eco,bench_cycles,7061
melanite_btb_eco,bench_hit_record_share_pct,61.1
melanite_btb_eco,bench_loop_latency_cycles,1
melanite_btb_eco,bench_prediction_rate_pct,100
melanite_btb_eco,bench_redirect_latency_cycles,4
melanite_btb_eco,cell_area_um2,4933.41
melanite_btb_eco,core_area_um2,14698.5
melanite_btb_eco,die_area_um2,15795.9
melanite_btb_eco,excepted_endpoints,498
melanite_btb_eco,exceptions,23
melanite_btb_eco,hold_slack_ns,0.014016
melanite_btb_eco,max_delays_ns,1.25
melanite_btb_eco,period_ns,1.25
melanite_btb_eco,power_mw,80.5411
melanite_btb_eco,setup_slack_ns,0.061114
melanite_btb_eco,synth_cells,20408
melanite_btb_eco,timed_endpoints,44817
melanite_btb_eco,wire_length_um,224370
