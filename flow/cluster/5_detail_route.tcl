source [file dirname [info script]]/common.tcl
read_cluster_libraries
read_db $out/4_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# M8 and M9 carry the supply mesh alone
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $out/reports/5_detail_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/reports/5_detail_route_antenna.rpt]
puts "antenna violations $antennas"

write_db $out/5_detail_route.odb
write_def $out/5_detail_route.def
