source [file dirname [info script]]/common.tcl
read_cluster_libraries
read_db $out/5_eco.odb
set ::clock_tree_built 1
read_cluster_sdc
set_propagated_clock [all_clocks]

# fill of each Vt, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach vt {L R SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [detailed_route -check_only -output_drc $out/reports/6_final_drc.rpt]
puts "drc markers after fill: $markers"

write_db $out/6_final.odb
write_def $out/final.def
write_verilog $out/final.v
write_db $out/final.odb

# timing on the extracted wires
# the SPEF is read back: the extraction left in the session timed the clock tree 260 ps short
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $out/final.spef
  } else {
    read_spef $out/final.spef
  }
}

# with one corner the session has no corner names
proc corner_option {corner} {
  expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set scene [sta::find_scene $corner]
    puts "$corner worst slack max [sta::format_time [sta::worst_slack_scene $scene max] 2]"
    puts "$corner worst slack min [sta::format_time [sta::worst_slack_scene $scene min] 2]"
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $out/reports/6_final_setup.rpt
report_failing_paths -format tsv -file $out/reports/6_final_failing.tsv
foreach corner $corners {
  report_checks {*}[corner_option $corner] -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $out/reports/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final_electrical.rpt
report_clock_skew -include_internal_latency > $out/reports/6_final_skew.rpt
source [file dirname [info script]]/clock_report.tcl
set report [open $out/reports/6_final_latency.txt w]
register_window $report clk
register_window $report mgmt_clk
port_window $report
close $report
source [file dirname [info script]]/bus_report.tcl
bus_report $out/reports/6_final_buses.txt
source [file dirname [info script]]/../hold_buffers.tcl
hold_buffer_report $out/reports/6_final_hold_buffers.txt

# power in operation, with scan_en held low: at its default activity the flops would take their
# scan inputs half of the time
set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0
foreach corner $corners {
  report_power {*}[corner_option $corner] > $out/reports/6_final_power_$corner.rpt
}
