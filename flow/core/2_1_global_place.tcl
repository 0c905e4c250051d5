source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan
set_routing_layers -signal $min_routing_layer-$max_routing_layer

hook global_place
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 2_1_global_place
