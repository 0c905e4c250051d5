source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] extract.tcl]

read_routed_stage 4_3_route_repair

# the router can leave a ring of wire on a net, which its own finish opens
hook finish

# each threshold voltage has its own implant, so every flavour has its fillers
set fill_cells {}
foreach vt {L R SL} {
  foreach master {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [detailed_route -check_only -output_drc $build/reports/5_1_drc.rpt]

# the database and DEF go out before extraction, which drops the router's patches
save_stage 5_1_finish
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

read_extraction 5_1_finish
report_corners 5_1_finish none
source [file join [file dirname [info script]] .. hold_buffers.tcl]
hold_buffer_report $build/reports/5_1_finish.hold_buffers.txt

# power in operation, with scan_en held low: at its default activity the flops would take their
# scan inputs half of the time
set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0
foreach corner $repair_corners {
  report_power -corner $corner > $build/reports/5_1_finish.$corner.power.rpt
}
