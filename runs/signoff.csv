name,figure,value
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
