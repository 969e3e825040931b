name,figure,value
witham_bts,bench_j_cycles_per_kparticle,1000
witham_bts,bench_wb_cycles_per_kparticle,4000
witham_bts,cell_area_um2,786737
witham_bts,core_area_um2,3.02927e+06
witham_bts,die_area_um2,3.11201e+06
witham_bts,excepted_endpoints,4
witham_bts,exceptions,5
witham_bts,hold_slack_ns,0.016318
witham_bts,max_delays_ns,8.51
witham_bts,period_ns,8.51
witham_bts,power_mw,85.1778
witham_bts,setup_slack_ns,0.168221
witham_bts,synth_cells,34832
witham_bts,timed_endpoints,23010
witham_bts,wire_length_um,2.82613e+06
