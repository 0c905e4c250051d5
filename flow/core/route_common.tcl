# set-up of the stages after placement

source [file join [file dirname [info script]] common.tcl]

# clock tree
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_sink_slew 45

# hold repair at both corners, with a margin over the SDC's 8 ps of uncertainty. With 10 ps the worst
# hold inside a core in the cluster's flat timing was 10.1 ps, against 10.2 ps for the core alone, so
# the spread between the two is covered by 1 ps.
set repair_corners {slow fast}
set hold_margin 1

# a shift hop may go to a leaf clocked up to this much later than its own (ps)
set scan_skew_window 3.0
set scan_hop_limit 10.0
set scan_hop_buffer BUFx2_ASAP7_75t_R

proc read_corners {corners} {
  define_corners {*}$corners
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# every stage after the tree reads the constraints with propagated clocks, so port budgets follow the tree
proc read_routed_stage {name} {
  read_corners $::repair_corners
  read_db $::build/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc report_corners {name {parasitics placement}} {
  set dir $::build/reports
  file mkdir $dir
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  set fh [open $dir/$name.summary.txt w]
  foreach corner $::repair_corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/$name.$corner.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/$name.$corner.hold.rpt
    foreach {key kind} {setup max hold min} {
      set scene [sta::find_scene $corner]
      puts $fh "${corner}_${key}_wns_ps [sta::format_time [sta::worst_slack_scene $scene $kind] 1]"
      puts $fh "${corner}_${key}_tns_ps [sta::format_time [sta::total_negative_slack_scene_cmd $scene $kind] 1]"
    }
  }

  # clock gate enables, whose gate is clocked ahead of its flops
  set gates [get_pins -quiet *u_icg/ENA]
  puts $fh "clock_gates [llength $gates]"
  if {[llength $gates]} {
    report_checks -corner slow -path_delay max -to $gates -group_path_count 5 -fields {slew cap fanout} -digits 1 > $dir/$name.slow.gates.rpt
    set worst ""
    foreach pin $gates {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $fh "clock_gate_enable_wns_ps [format %.1f $worst]"
  }
  puts $fh "cells [llength [[ord::get_db_block] getInsts]]"
  puts $fh "design_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]"
  close $fh
  report_clock_skew > $dir/$name.skew.rpt
}
