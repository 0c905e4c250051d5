source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
read_cluster_libraries
read_db $out/1_floorplan.odb
read_cluster_sdc
source $::env(CLUSTER_FLOORPLAN_TCL)
set_dont_use $dont_use
set_effort $::env(CLUSTER_PLACE_EFFORT)
set_routing_layers -signal M2-M7 -clock M4-M7

# the tree will feed each core's clock pin early by the core's own insertion delay, so that its
# registers see the same latency as the top's; with ideal clocks that is a negative latency at the pin
set_clock_latency [expr {-[core_insertion]}] [core_clock_pins]

# global placement, then chains by location
global_placement -timing_driven -density $::env(CLUSTER_PLACE_DENSITY)
stitch_scan_chains $out/reports/2_place_scan.txt

# electrical repair, port buffers and the scan_en tree
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
check_scan_chains $out/reports/2_place_chains.txt

write_db $out/2_place.odb
write_def $out/2_place.def
write_verilog $out/2_place.v

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/reports/2_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/2_place_electrical.rpt
report_failing_paths -format tsv -file $out/reports/2_place_failing.tsv

# congestion of a short trial global route, which is not kept
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $out/reports/2_place_congestion.rpt
