# synthesis of one level; settings come from the environment (see the top Makefile)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# a hardened block stays an instance, timed by its own view where one is given
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set boxes $::env(SYNTH_BLACKBOX)
}
foreach box $boxes {
  read_rtl -blackbox $box
}
foreach lef [concat $::env(SYNTH_TECH_LEF) $::env(SYNTH_LEFS)] {
  read_lef $lef
}

# keep every register as written, so that the register check and the equivalence check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high [split $::env(SYNTH_TIE_HIGH) /] -low [split $::env(SYNTH_TIE_LOW) /] -per_port

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# inner stages beside the netlist guide the equivalence check, and leave the netlist as it is
set stages [file join [file dirname $out] stages]
file delete -force $stages
synthesize -effort medium -stages $stages
write_netlist -flat $out

report_design_area
report_cell_usage -flat
report_checks -path_count 5
