source [file join [file dirname [info script]] route_common.tcl]

read_routed_stage 4_1_global_route

hook detail_route
# signals on M2 to M6; pins are still reached on M1
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build/reports/4_2_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/4_2_antenna.rpt]
set wiring [check_wiring]
puts "antenna violations $antennas, wiring faults $wiring"

save_stage 4_2_detail_route
