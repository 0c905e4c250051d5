source [file join [file dirname [info script]] common.tcl]

# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set dir $build/abstract
if {$corner eq "lef"} {
  read_views slow
} else {
  read_views $corner
}
read_db $build/2_4_repair.odb
read_sdc $::env(VIEW_SDC)
source $::env(RC_TCL)

if {$corner eq "lef"} {
  source [file join [file dirname [info script]] supply_pins.tcl]
  write_abstract_lef -bloat_occupied_layers $dir/mce_core.lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name mce_core_$corner $dir/mce_core_$corner.lib
}
