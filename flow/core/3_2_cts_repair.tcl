source [file join [file dirname [info script]] route_common.tcl]

# the SDC again with the tree built, so the port budgets count from the tree's mean arrival
read_routed_stage 3_1_cts
report_corners 3_1_cts

hook cts_repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_corners 3_2_cts_repair
save_stage 3_2_cts_repair
