source [file join [file dirname [info script]] route_common.tcl]

read_routed_stage 3_2_cts_repair

hook global_route
global_route -congestion_report_file $build/reports/4_1_congestion.rpt -verbose
report_corners 4_1_global_route_before_repair global_routing

# repair on the routes' wires, then route the moved cells again
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/4_1_congestion_incremental.rpt

report_corners 4_1_global_route global_routing
source [file join [file dirname [info script]] .. hold_buffers.tcl]
hold_buffer_report $build/reports/4_1_global_route.hold_buffers.txt
save_stage 4_1_global_route
