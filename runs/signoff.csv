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
