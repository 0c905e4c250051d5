source [file join [file dirname [info script]] common.tcl]

read_stage 1_1_floorplan

set_routing_layers -signal $min_routing_layer-$max_routing_layer
source $build/pins.tcl

save_stage 1_2_pins
