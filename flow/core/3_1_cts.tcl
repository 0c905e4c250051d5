source [file join [file dirname [info script]] route_common.tcl]

read_corners $repair_corners
read_db $build/2_4_repair.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# clock wires are estimated on the layer that they are routed on, not at the platform's mean
set_wire_rc -clock -layer $clock_wire_layer

# the SRAM clock pins stay on the clock net, so the tree takes them as sinks beside the registers
hook cts
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer -max_sink_slew $clock_sink_slew
report_cts -out_file $build/reports/3_1_cts.cts.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fh [open $build/reports/3_1_cts.sram_clock.txt w]
foreach pin [get_pins -hierarchical *u_macro/clk] {
  puts $fh "[get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] [format %.1f [get_property $pin arrival_max_rise]]"
}
close $fh

save_stage 3_1_cts
