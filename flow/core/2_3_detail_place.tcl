source [file join [file dirname [info script]] common.tcl]

read_stage 2_2_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# the stitched chains moved nets, so the cells settle again before repair
global_placement -incremental -density $place_density -pad_left 1 -pad_right 1

# a buffer at each input port, so that no port drives logic straight
buffer_ports -inputs

# the buffer behind each functional input is kept, because a port that placement's repair had already
# buffered gets no new one, and setup repair's unbuffering later left ord_data[125] on its flop
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
  if {[string match scan_* [get_name $port]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set_dont_touch $cell
    }
  }
}
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

report_stage 2_3_detail_place
save_stage 2_3_detail_place
