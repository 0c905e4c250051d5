source [file dirname [info script]]/common.tcl
read_cluster_libraries
read_db $out/4_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# M8 and M9 carry the supply mesh alone. Signals stay off M1, as in the core: the router's M1
# across a cell's pin stub widens the M1 around the stub's V0, which breaks V0.M1.AUX.3
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/reports/5_detail_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/reports/5_detail_route_antenna.rpt]
puts "antenna violations $antennas"

write_db $out/5_detail_route.odb
write_def $out/5_detail_route.def
