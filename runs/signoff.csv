name,figure,value
l0tp_part,bench_fifo_words_released,416
l0tp_part,bench_frame_close_cycles,4
l0tp_part,bench_search_interval_cycles,4
l0tp_part,bench_trigger_latency_cycles,20
l0tp_part,cell_area_um2,579795
l0tp_part,core_area_um2,1.3807e+06
l0tp_part,die_area_um2,1.40366e+06
l0tp_part,excepted_endpoints,0
l0tp_part,exceptions,4
l0tp_part,hold_slack_ns,0.096862
l0tp_part,period_ns,8
l0tp_part,power_mw,43.255
l0tp_part,setup_slack_ns,0.683312
l0tp_part,synth_cells,25497
l0tp_part,timed_endpoints,22644
l0tp_part,wire_length_um,1.74506e+06
l0tp_part_eco,bench_fifo_words_released,416
l0tp_part_eco,bench_frame_close_cycles,4
l0tp_part_eco,bench_search_interval_cycles,4
l0tp_part_eco,bench_trigger_latency_cycles,20
l0tp_part_eco,cell_area_um2,579815
l0tp_part_eco,core_area_um2,1.3807e+06
l0tp_part_eco,die_area_um2,1.40366e+06
l0tp_part_eco,eco_changed_percent,0.061239
l0tp_part_eco,excepted_endpoints,0
l0tp_part_eco,exceptions,4
l0tp_part_eco,hold_slack_ns,0.100813
l0tp_part_eco,period_ns,8
l0tp_part_eco,power_mw,43.4916
l0tp_part_eco,setup_slack_ns,0.462802
l0tp_part_eco,synth_cells,25497
l0tp_part_eco,timed_endpoints,22644
l0tp_part_eco,wire_length_um,1.74515e+06
l0tp_top,bench_fifo_words_released,416
l0tp_top,bench_frame_close_cycles,4
l0tp_top,bench_search_interval_cycles,4
l0tp_top,bench_trigger_latency_cycles,20
l0tp_top,cell_area_um2,755977
l0tp_top,core_area_um2,6.92736e+06
l0tp_top,die_area_um2,6.99315e+06
l0tp_top,excepted_endpoints,348
l0tp_top,exceptions,8
l0tp_top,hold_slack_ns,0.084037
l0tp_top,max_delays_ns,8
l0tp_top,period_ns,8
l0tp_top,power_mw,196.303
l0tp_top,setup_slack_ns,0
l0tp_top,synth_cells,37503
l0tp_top,timed_endpoints,39636
l0tp_top,wire_length_um,3.31302e+06
l0tp_top_eco,bench_fifo_words_released,416
l0tp_top_eco,bench_frame_close_cycles,4
l0tp_top_eco,bench_search_interval_cycles,4
l0tp_top_eco,bench_trigger_latency_cycles,20
l0tp_top_eco,cell_area_um2,756015
l0tp_top_eco,core_area_um2,6.92736e+06
l0tp_top_eco,die_area_um2,6.99315e+06
l0tp_top_eco,eco_changed_percent,0.0493239
l0tp_top_eco,excepted_endpoints,348
l0tp_top_eco,exceptions,8
l0tp_top_eco,hold_slack_ns,0.079521
l0tp_top_eco,max_delays_ns,8
l0tp_top_eco,period_ns,8
l0tp_top_eco,power_mw,197.493
l0tp_top_eco,setup_slack_ns,0
l0tp_top_eco,synth_cells,37503
l0tp_top_eco,timed_endpoints,39636
l0tp_top_eco,wire_length_um,3.31319e+06
