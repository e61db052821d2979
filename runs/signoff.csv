name,figure,value
melanite_btb,bench_cycles,7061
melanite_btb,bench_hit_record_share_pct,61.1
melanite_btb,bench_loop_latency_cycles,1
melanite_btb,bench_prediction_rate_pct,100
melanite_btb,bench_redirect_latency_cycles,4
melanite_btb,cell_area_um2,4897.41
melanite_btb,core_area_um2,14698.5
melanite_btb,die_area_um2,15795.9
melanite_btb,excepted_endpoints,498
melanite_btb,exceptions,23
melanite_btb,hold_slack_ns,0.014246
melanite_btb,max_delays_ns,1.25
melanite_btb,period_ns,1.25
melanite_btb,power_mw,80.5995
melanite_btb,setup_slack_ns,0.146829
melanite_btb,synth_cells,20172
melanite_btb,timed_endpoints,44817
melanite_btb,wire_length_um,227191
melanite_btb_900,bench_cycles,7115
melanite_btb_900,bench_hit_record_share_pct,61
melanite_btb_900,bench_loop_latency_cycles,1
melanite_btb_900,bench_prediction_rate_pct,99.97
melanite_btb_900,bench_redirect_latency_cycles,4
melanite_btb_900,cell_area_um2,4897.41
melanite_btb_900,core_area_um2,14698.5
melanite_btb_900,die_area_um2,15795.9
melanite_btb_900,excepted_endpoints,498
melanite_btb_900,exceptions,23
melanite_btb_900,hold_slack_ns,0.014246
melanite_btb_900,max_delays_ns,1.111
melanite_btb_900,period_ns,1.111
melanite_btb_900,power_mw,90.4482
melanite_btb_900,setup_slack_ns,0.063255
melanite_btb_900,synth_cells,20172
melanite_btb_900,timed_endpoints,44817
melanite_btb_900,wire_length_um,227191
melanite_btb_eco,bench_cycles,7061
melanite_btb_eco,bench_hit_record_share_pct,61.1
melanite_btb_eco,bench_loop_latency_cycles,1
melanite_btb_eco,bench_prediction_rate_pct,100
melanite_btb_eco,bench_redirect_latency_cycles,4
melanite_btb_eco,bench_way_disable_0_hit_rate_pct,28.2
melanite_btb_eco,bench_way_disable_0_prediction_rate_pct,100
melanite_btb_eco,bench_way_disable_1_hit_rate_pct,28.4
melanite_btb_eco,bench_way_disable_1_prediction_rate_pct,100
melanite_btb_eco,bench_way_disable_2_hit_rate_pct,28.3
melanite_btb_eco,bench_way_disable_2_prediction_rate_pct,100
melanite_btb_eco,bench_way_disable_3_hit_rate_pct,28.3
melanite_btb_eco,bench_way_disable_3_prediction_rate_pct,100
melanite_btb_eco,bench_way_disable_4_hit_rate_pct,28.2
melanite_btb_eco,bench_way_disable_4_prediction_rate_pct,100
melanite_btb_eco,bench_way_disable_5_hit_rate_pct,28.3
melanite_btb_eco,bench_way_disable_5_prediction_rate_pct,100
melanite_btb_eco,bench_way_disable_6_hit_rate_pct,28.4
melanite_btb_eco,bench_way_disable_6_prediction_rate_pct,100
melanite_btb_eco,bench_way_disable_7_hit_rate_pct,28.6
melanite_btb_eco,bench_way_disable_7_prediction_rate_pct,100
melanite_btb_eco,cell_area_um2,4897.41
melanite_btb_eco,core_area_um2,14698.5
melanite_btb_eco,die_area_um2,15795.9
melanite_btb_eco,excepted_endpoints,498
melanite_btb_eco,exceptions,23
melanite_btb_eco,hold_slack_ns,0.014463
melanite_btb_eco,max_delays_ns,1.25
melanite_btb_eco,period_ns,1.25
melanite_btb_eco,power_mw,80.6522
melanite_btb_eco,setup_slack_ns,0.142376
melanite_btb_eco,synth_cells,20394
melanite_btb_eco,timed_endpoints,44913
melanite_btb_eco,wire_length_um,234150
melanite_btb_eco_900,bench_cycles,7115
melanite_btb_eco_900,bench_hit_record_share_pct,61
melanite_btb_eco_900,bench_loop_latency_cycles,1
melanite_btb_eco_900,bench_prediction_rate_pct,99.97
melanite_btb_eco_900,bench_redirect_latency_cycles,4
melanite_btb_eco_900,bench_way_disable_0_hit_rate_pct,28.8
melanite_btb_eco_900,bench_way_disable_0_prediction_rate_pct,100.11
melanite_btb_eco_900,bench_way_disable_1_hit_rate_pct,28.9
melanite_btb_eco_900,bench_way_disable_1_prediction_rate_pct,100
melanite_btb_eco_900,bench_way_disable_2_hit_rate_pct,28.8
melanite_btb_eco_900,bench_way_disable_2_prediction_rate_pct,100.11
melanite_btb_eco_900,bench_way_disable_3_hit_rate_pct,28.9
melanite_btb_eco_900,bench_way_disable_3_prediction_rate_pct,99.89
melanite_btb_eco_900,bench_way_disable_4_hit_rate_pct,28.8
melanite_btb_eco_900,bench_way_disable_4_prediction_rate_pct,100.11
melanite_btb_eco_900,bench_way_disable_5_hit_rate_pct,28.8
melanite_btb_eco_900,bench_way_disable_5_prediction_rate_pct,100.11
melanite_btb_eco_900,bench_way_disable_6_hit_rate_pct,28.9
melanite_btb_eco_900,bench_way_disable_6_prediction_rate_pct,100
melanite_btb_eco_900,bench_way_disable_7_hit_rate_pct,29
melanite_btb_eco_900,bench_way_disable_7_prediction_rate_pct,100
melanite_btb_eco_900,cell_area_um2,4897.41
melanite_btb_eco_900,core_area_um2,14698.5
melanite_btb_eco_900,die_area_um2,15795.9
melanite_btb_eco_900,excepted_endpoints,498
melanite_btb_eco_900,exceptions,23
melanite_btb_eco_900,hold_slack_ns,0.014463
melanite_btb_eco_900,max_delays_ns,1.111
melanite_btb_eco_900,period_ns,1.111
melanite_btb_eco_900,power_mw,90.5074
melanite_btb_eco_900,setup_slack_ns,0.008971
melanite_btb_eco_900,synth_cells,20394
melanite_btb_eco_900,timed_endpoints,44913
melanite_btb_eco_900,wire_length_um,234150
