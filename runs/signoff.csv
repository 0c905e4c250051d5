name,figure,value
mce_cluster,bench_cluster_orders_per_cycle,1
mce_cluster,bench_cluster_random_orders_per_cycle,0.987
mce_cluster,bench_cluster_random_reports_per_cycle,1.967
mce_cluster,bench_cluster_reports_per_cycle,2
mce_cluster,cell_area_um2,15041.8
mce_cluster,core_area_um2,196415
mce_cluster,die_area_um2,364474
mce_cluster,excepted_endpoints,56124
mce_cluster,exceptions,17
mce_cluster,hold_slack_ns,0.006103
mce_cluster,max_delays_ns,10.851
mce_cluster,period_ns,0.851
mce_cluster,power_mw,891.141
mce_cluster,setup_slack_ns,0.026136
mce_cluster,synth_cells,57734
mce_cluster,timed_endpoints,142006
mce_cluster,wire_length_um,1.0611e+06
mce_core,bench_core_cycles_per_modify,7.514
mce_core,bench_core_cycles_per_modify_one_book,6.915
mce_core,bench_core_cycles_per_order,6.375
mce_core,bench_core_cycles_per_order_same_better,5.189
mce_core,bench_core_cycles_per_order_same_fill,5.018
mce_core,bench_core_cycles_per_order_same_rest,6.008
mce_core,bench_core_cycles_per_order_same_side,6.008
mce_core,cell_area_um2,11528
mce_core,core_area_um2,37042.6
mce_core,die_area_um2,37092.6
mce_core,excepted_endpoints,0
mce_core,exceptions,2
mce_core,hold_slack_ns,0.006578
mce_core,period_ns,0.851
mce_core,power_mw,109.175
mce_core,setup_slack_ns,0.018995
mce_core,synth_cells,63662
mce_core,timed_endpoints,60708
mce_core,wire_length_um,719702
