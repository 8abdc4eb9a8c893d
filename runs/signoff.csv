name,figure,value
l0tp_part,bench_fifo_words_released,415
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
l0tp_part,power_mw,43.1581
l0tp_part,setup_slack_ns,0.711944
l0tp_part,synth_cells,24892
l0tp_part,timed_endpoints,22572
l0tp_part,wire_length_um,1.73629e+06
l0tp_top,bench_eop_to_trigger_cycles,29
l0tp_top,bench_fifo_words_released,415
l0tp_top,bench_frame_close_cycles,3
l0tp_top,bench_search_interval_cycles,4
l0tp_top,bench_trigger_latency_cycles,21
l0tp_top,cell_area_um2,854904
l0tp_top,core_area_um2,7.17085e+06
l0tp_top,die_area_um2,7.2381e+06
l0tp_top,excepted_endpoints,348
l0tp_top,exceptions,8
l0tp_top,hold_slack_ns,0.097544
l0tp_top,max_delays_ns,8
l0tp_top,period_ns,8
l0tp_top,power_mw,191.737
l0tp_top,setup_slack_ns,0.395164
l0tp_top,synth_cells,32897
l0tp_top,timed_endpoints,37791
l0tp_top,wire_length_um,3.15943e+06
