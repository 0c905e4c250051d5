source [file join [file dirname [info script]] common.tcl]

# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
if {$corner eq "lef"} {
  read_views slow
} else {
  read_views $corner
}
read_db $build/5_1_finish.odb

# propagated clocks, and scan_en free so that the shift paths stay in the model
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $::env(VIEW_SDC)
source $::env(RC_TCL)

if {$corner eq "lef"} {
  source [file join [file dirname [info script]] supply_pins.tcl]
  write_abstract_lef -bloat_occupied_layers $build/abstract/mce_core.lef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/final_$corner.spef

  # the timer takes the extraction only from the file, so the model is timed on exactly what the top gets
  read_spef $build/final_$corner.spef
  write_timing_model -library_name mce_core_$corner $build/abstract/mce_core_$corner.lib

  # clock slew at the register and SRAM clock pins, which sign-off bounds at the typical corner
  set worst 0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set fh [open $build/reports/clock_slew_$corner.txt w]
  puts $fh "worst clock pin slew [format %.1f $worst] ps at $worst_pin"
  close $fh
  report_clock_skew -digits 1 > $build/reports/final_$corner.skew.rpt
}
