# mce_core, mode func; times in ps, loads in fF

# clock
create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan is off in this mode; the flow sets scan_free to leave scan_en free, so that shift paths get hold repair
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only while the clocks are stopped (Clock gates), so it is not timed at speed to
  # the clock gates' test enables, whose clock comes ahead of their flops'; sign-off holds it constant
  # in both modes
  set gate_test_enables [get_pins -quiet *u_icg/SE]
  if {[llength $gate_test_enables]} {
    set_false_path -from [get_ports scan_en] -to $gate_test_enables
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# orders, credits and configuration, launched by a station register on the spine; the top's repeaters
# take about 475 ps of the crossing (Port budgets, after flat timing)
set station_inputs [get_ports {ord_valid ord_data[*] rpt_credit upd_credit cfg_valid cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 530 $station_inputs
set_input_delay {*}$outside -min 20 $station_inputs

# reset, from the station's reset register
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# order credit, reports, updates and register reads, captured by a station register
set station_outputs [get_ports {ord_credit rpt_valid rpt_data[*] upd_valid upd_data[*] cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -max 480 $station_outputs
set_output_delay {*}$outside -min -60 $station_outputs

# scan ports, threaded through the station's chain segment
set_input_delay {*}$outside -max 200 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]

# scan_in[0] and scan_in[6] come from the top's lockup latches, which pass data on the falling edge,
# so the entry to these two chains has half a period at most and needs no hold delay
set_input_delay {*}$outside -clock_fall -max 200 [get_ports {scan_in[0] scan_in[6]}]
set_input_delay {*}$outside -clock_fall -min 20 [get_ports {scan_in[0] scan_in[6]}]

# scan outputs
set_output_delay {*}$outside -max 150 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -35 [get_ports {scan_out[*]}]
