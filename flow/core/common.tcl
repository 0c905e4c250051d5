# set-up of every stage; paths come from the environment

source [file join [file dirname [info script]] settings.tcl]

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc read_views {{corner slow}} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_views
  read_db $::build/$name.odb
  read_constraints
}

proc read_constraints {} {
  set ::scan_free 1
  read_sdc $::env(SDC_FUNC)
  source $::env(RC_TCL)
  set_dont_use $::env(PNR_DONT_USE)
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc hook {name} {
  if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
    if {[info commands hook_$name] ne ""} {
      hook_$name
    }
  }
}

# macros by master and name pattern, never by full path
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $master $pattern: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc report_stage {name} {
  set dir $::build/reports
  file mkdir $dir
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold.rpt
  set fh [open $dir/$name.summary.txt w]
  puts $fh "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $fh "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $fh "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
  puts $fh "cells [llength [[ord::get_db_block] getInsts]]"
  puts $fh "design_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"
  close $fh
}
