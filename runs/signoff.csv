name,figure,value
mce_cluster,bench_cluster_orders_per_cycle,1
mce_cluster,bench_cluster_random_orders_per_cycle,0.988
mce_cluster,bench_cluster_random_reports_per_cycle,1.968
mce_cluster,bench_cluster_reports_per_cycle,2
mce_cluster,cell_area_um2,15131.4
mce_cluster,core_area_um2,196415
mce_cluster,die_area_um2,364474
mce_cluster,excepted_endpoints,56124
mce_cluster,exceptions,17
mce_cluster,hold_slack_ns,0.006028
mce_cluster,max_delays_ns,10.851
mce_cluster,period_ns,0.851
mce_cluster,power_mw,895.097
mce_cluster,setup_slack_ns,0.044005
mce_cluster,synth_cells,58811
mce_cluster,timed_endpoints,142006
mce_cluster,wire_length_um,1.06172e+06
mce_core,bench_core_cycles_per_modify,7.514
mce_core,bench_core_cycles_per_modify_one_book,6.915
mce_core,bench_core_cycles_per_order,6.357
mce_core,bench_core_cycles_per_order_same_better,5.189
mce_core,bench_core_cycles_per_order_same_fill,5.018
mce_core,bench_core_cycles_per_order_same_rest,6.008
mce_core,bench_core_cycles_per_order_same_side,6.008
mce_core,cell_area_um2,11652.3
mce_core,core_area_um2,37042.6
mce_core,die_area_um2,37092.6
mce_core,excepted_endpoints,0
mce_core,exceptions,2
mce_core,hold_slack_ns,0.006445
mce_core,period_ns,0.851
mce_core,power_mw,109.638
mce_core,setup_slack_ns,0.013541
mce_core,synth_cells,64546
mce_core,timed_endpoints,60736
mce_core,wire_length_um,724542
