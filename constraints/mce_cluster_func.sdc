# clocks
create_clock -name clk -period 851 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan is off in this mode; the flow leaves scan_en free (scan_free) so that shift paths get hold repair
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set management [at_mean_arrival mgmt_clk]

# gateway orders and reports
set gateway_in [get_ports {ord_valid ord_data[*] rpt0_ready rpt1_ready}]
set gateway_out [get_ports {ord_ready rpt0_valid rpt0_data[*] rpt1_valid rpt1_data[*]}]
set_input_delay {*}$main -max 300 $gateway_in
set_input_delay {*}$main -min 0 $gateway_in
set_output_delay {*}$main -max 340 $gateway_out
set_output_delay {*}$main -min 0 $gateway_out

# publisher
set_input_delay {*}$main -max 380 [get_ports book_credit]
set_input_delay {*}$main -min 0 [get_ports book_credit]
set_output_delay {*}$main -max 380 [get_ports {book_valid book_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {book_valid book_data[*]}]

# control port
set control_in [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set control_out [get_ports {ctl_ack ctl_rdata[*]}]
set_input_delay {*}$management -max 5000 $control_in
set_input_delay {*}$management -min 0 $control_in
set_output_delay {*}$management -max 5000 $control_out
set_output_delay {*}$management -min 0 $control_out

# scan ports carry no data in this mode; they keep the gateway's budget (the control port's
# for chain 16, which is on mgmt_clk) so that no pin is left without a bound
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend main_scan_in scan_in\[$chain\]
  lappend main_scan_out scan_out\[$chain\]
}
set_input_delay {*}$main -max 300 [get_ports $main_scan_in]
set_input_delay {*}$main -min 0 [get_ports $main_scan_in]
set_output_delay {*}$main -max 340 [get_ports $main_scan_out]
set_output_delay {*}$main -min 0 [get_ports $main_scan_out]
set_input_delay {*}$management -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$management -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[16]}]

# resets
# both resets are asynchronous and enter through a synchronizer, so only their delay to the first stage is bounded.
# Their input delay is on the ideal clock, because the bound ignores clock latency at the capture end and must
# not count the mean register's latency at the launch end either.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock mgmt_clk 0 [get_ports mgmt_rst_n]
set_max_delay 851 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# control port crossings
set main_registers [all_registers -clock clk]
set management_registers [all_registers -clock mgmt_clk]
# the request and its held command cross into clk behind a two-stage synchronizer; one clk period keeps the held bits settled before the synchronized request is seen
set_max_delay 851 -ignore_clock_latency -from $management_registers -to $main_registers
set_false_path -hold -from $management_registers -to $main_registers
# the acknowledge and read data cross back behind a two-stage synchronizer on mgmt_clk, bounded the same way
set_max_delay 851 -ignore_clock_latency -from $main_registers -to $management_registers
set_false_path -hold -from $main_registers -to $management_registers
