name,figure,value
witham_bts,bench_j_cycles_per_kparticle,1000
witham_bts,bench_wb_cycles_per_kparticle,4000
witham_bts,cell_area_um2,750410
witham_bts,core_area_um2,3.02927e+06
witham_bts,die_area_um2,3.11201e+06
witham_bts,excepted_endpoints,4
witham_bts,exceptions,5
witham_bts,hold_slack_ns,0.030326
witham_bts,max_delays_ns,8.51
witham_bts,period_ns,8.51
witham_bts,power_mw,71.4991
witham_bts,setup_slack_ns,0.258333
witham_bts,synth_cells,34823
witham_bts,timed_endpoints,23010
witham_bts,wire_length_um,2.77968e+06
witham_bts_level_mask,bench_j_cycles_per_kparticle,1000
witham_bts_level_mask,bench_wb_cycles_per_kparticle,4000
witham_bts_level_mask,cell_area_um2,792338
witham_bts_level_mask,core_area_um2,3.02927e+06
witham_bts_level_mask,die_area_um2,3.11201e+06
witham_bts_level_mask,excepted_endpoints,4
witham_bts_level_mask,exceptions,5
witham_bts_level_mask,hold_slack_ns,0.024496
witham_bts_level_mask,max_delays_ns,8.51
witham_bts_level_mask,period_ns,8.51
witham_bts_level_mask,power_mw,87.0873
witham_bts_level_mask,setup_slack_ns,0.095333
witham_bts_level_mask,synth_cells,34875
witham_bts_level_mask,timed_endpoints,23010
witham_bts_level_mask,wire_length_um,2.83963e+06
