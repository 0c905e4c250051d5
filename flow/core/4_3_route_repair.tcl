source [file join [file dirname [info script]] route_common.tcl]

read_routed_stage 4_2_detail_route

# -for_timing hands the extraction to the timer; without it the reports see no wires at all
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners 4_2_detail_route none

# hold on extracted wires at both corners; each round routes its changes and extracts again
hook route_repair
repair_routed_timing -rounds 2 -hold_margin $hold_margin -extract_args "-ext_model_file $::env(RCX_RULES)"

# extraction drops the router's patches, so the wiring is routed and checked once more before it is saved
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build/reports/4_3_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/4_3_antenna.rpt]
set wiring [check_wiring]
puts "antenna violations $antennas, wiring faults $wiring"
save_stage 4_3_route_repair

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_corners 4_3_route_repair none
