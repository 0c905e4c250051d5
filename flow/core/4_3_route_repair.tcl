source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] extract.tcl]

read_routed_stage 4_2_detail_route
read_extraction 4_2_detail_route
report_corners 4_2_detail_route none

# setup is repaired past zero, since the core's timing view and flat timing of the cluster read
# internal paths 4 to 9 ps worse than the block alone
set setup_margin 15

# repair on extracted wires at both corners; a hook may take this over with the router's own rounds
hook route_repair
if {![info exists ::route_repaired]} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
}

# extraction drops the router's patches, so the wiring is routed and checked once more before it is saved
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build/reports/4_3_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/4_3_antenna.rpt]
set wiring [check_wiring]
puts "antenna violations $antennas, wiring faults $wiring"
save_stage 4_3_route_repair

read_extraction 4_3_route_repair
report_corners 4_3_route_repair none
