name,figure,value
mce_cluster,bench_cluster_orders_per_cycle,1
mce_cluster,bench_cluster_random_orders_per_cycle,0.987
mce_cluster,bench_cluster_random_reports_per_cycle,1.967
mce_cluster,bench_cluster_reports_per_cycle,2
mce_cluster,cell_area_um2,17496.4
mce_cluster,core_area_um2,196415
mce_cluster,die_area_um2,364474
mce_cluster,excepted_endpoints,56102
mce_cluster,exceptions,17
mce_cluster,hold_slack_ns,0.007437
mce_cluster,max_delays_ns,10.851
mce_cluster,period_ns,0.851
mce_cluster,power_mw,900.634
mce_cluster,setup_slack_ns,0.005734
mce_cluster,synth_cells,58001
mce_cluster,timed_endpoints,141969
mce_cluster,wire_length_um,1.12165e+06
mce_core,bench_core_cycles_per_modify,29.215
mce_core,bench_core_cycles_per_modify_one_book,32.775
mce_core,bench_core_cycles_per_order,6.583
mce_core,cell_area_um2,9578.67
mce_core,core_area_um2,37042.6
mce_core,die_area_um2,37092.6
mce_core,excepted_endpoints,0
mce_core,exceptions,2
mce_core,hold_slack_ns,0.010087
mce_core,period_ns,0.851
mce_core,power_mw,110.272
mce_core,setup_slack_ns,0.015479
mce_core,synth_cells,54070
mce_core,timed_endpoints,49864
mce_core,wire_length_um,647921
