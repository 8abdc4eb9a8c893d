name,figure,value
l0tp_part,bench_fifo_words_released,416
l0tp_part,bench_frame_close_cycles,4
l0tp_part,bench_search_interval_cycles,4
l0tp_part,bench_trigger_latency_cycles,20
l0tp_part,cell_area_um2,570698
l0tp_part,core_area_um2,1.37775e+06
l0tp_part,die_area_um2,1.40067e+06
l0tp_part,excepted_endpoints,0
l0tp_part,exceptions,4
l0tp_part,hold_slack_ns,0.095249
l0tp_part,period_ns,8
l0tp_part,power_mw,43.1565
l0tp_part,setup_slack_ns,0.711944
l0tp_part,synth_cells,24892
l0tp_part,timed_endpoints,22572
l0tp_part,wire_length_um,1.73629e+06
l0tp_part_eco,bench_fifo_words_released,416
l0tp_part_eco,bench_frame_close_cycles,4
l0tp_part_eco,bench_search_interval_cycles,4
l0tp_part_eco,bench_trigger_latency_cycles,20
l0tp_part_eco,cell_area_um2,570700
l0tp_part_eco,core_area_um2,1.37775e+06
l0tp_part_eco,die_area_um2,1.40067e+06
l0tp_part_eco,eco_changed_percent,0.0297344
l0tp_part_eco,excepted_endpoints,0
l0tp_part_eco,exceptions,4
l0tp_part_eco,hold_slack_ns,0.096378
l0tp_part_eco,period_ns,8
l0tp_part_eco,power_mw,43.3955
l0tp_part_eco,setup_slack_ns,0.509986
l0tp_part_eco,synth_cells,24892
l0tp_part_eco,timed_endpoints,22572
l0tp_part_eco,wire_length_um,1.73633e+06
l0tp_top,bench_fifo_words_released,416
l0tp_top,bench_frame_close_cycles,4
l0tp_top,bench_search_interval_cycles,4
l0tp_top,bench_trigger_latency_cycles,20
l0tp_top,cell_area_um2,755767
l0tp_top,core_area_um2,6.92736e+06
l0tp_top,die_area_um2,6.99315e+06
l0tp_top,excepted_endpoints,348
l0tp_top,exceptions,8
l0tp_top,hold_slack_ns,0.078952
l0tp_top,max_delays_ns,8
l0tp_top,period_ns,8
l0tp_top,power_mw,195.66
l0tp_top,setup_slack_ns,0
l0tp_top,synth_cells,37450
l0tp_top,timed_endpoints,39636
l0tp_top,wire_length_um,3.37708e+06
l0tp_top_eco,bench_fifo_words_released,416
l0tp_top_eco,bench_frame_close_cycles,4
l0tp_top_eco,bench_search_interval_cycles,4
l0tp_top_eco,bench_trigger_latency_cycles,20
l0tp_top_eco,cell_area_um2,756235
l0tp_top_eco,core_area_um2,6.92736e+06
l0tp_top_eco,die_area_um2,6.99315e+06
l0tp_top_eco,eco_changed_percent,0.0837179
l0tp_top_eco,excepted_endpoints,348
l0tp_top_eco,exceptions,8
l0tp_top_eco,hold_slack_ns,0.049561
l0tp_top_eco,max_delays_ns,8
l0tp_top_eco,period_ns,8
l0tp_top_eco,power_mw,196.866
l0tp_top_eco,setup_slack_ns,0
l0tp_top_eco,synth_cells,37450
l0tp_top_eco,timed_endpoints,39636
l0tp_top_eco,wire_length_um,3.37598e+06
