source [file join [file dirname [info script]] route_common.tcl]

read_routed_stage 4_2_detail_route

hook finish
filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [detailed_route -check_only -output_drc $build/reports/5_1_drc.rpt]

# the database and DEF go out before extraction, which drops the router's patches
save_stage 5_1_finish
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_corners 5_1_finish none
