source [file join [file dirname [info script]] common.tcl]

read_stage 2_3_detail_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer

hook repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 2_place
save_stage 2_4_repair
write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog $build/2_place.v
