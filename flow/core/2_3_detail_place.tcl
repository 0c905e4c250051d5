source [file join [file dirname [info script]] common.tcl]

read_stage 2_2_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the stitched chains moved nets, so the cells settle again before repair
global_placement -incremental -density $place_density -pad_left 1 -pad_right 1

# a buffer at each input port, so that no port drives logic straight
buffer_ports -inputs
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

report_stage 2_3_detail_place
save_stage 2_3_detail_place
