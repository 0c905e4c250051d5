source [file dirname [info script]]/common.tcl
read_cluster_libraries
read_db $out/3_cts.odb
set ::clock_tree_built 1
read_cluster_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

global_route -congestion_report_file $out/reports/4_global_route_congestion.rpt -verbose

# repair on the routes' wires, then route the moved cells again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# the hold buffers take room from setup paths; sizing wins part of it back without undoing them
repair_timing -setup -sequence "sizeup,swap"
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/4_global_route_incremental.rpt -verbose

write_db $out/4_global_route.odb
write_def $out/4_global_route.def

# reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $out/reports/4_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $out/reports/4_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/4_global_route_electrical.rpt
report_failing_paths -format tsv -file $out/reports/4_global_route_failing.tsv
source [file dirname [info script]]/bus_report.tcl
bus_report $out/reports/4_global_route_buses.txt
source [file dirname [info script]]/../hold_buffers.tcl
hold_buffer_report $out/reports/4_global_route_hold_buffers.txt
