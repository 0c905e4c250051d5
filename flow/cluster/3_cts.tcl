source [file dirname [info script]]/common.tcl
read_cluster_libraries
read_db $out/2_place.odb
read_cluster_sdc
source $::env(CLUSTER_FLOORPLAN_TCL)
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
source [file dirname [info script]]/clock_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set pad_cell BUFx4f_ASAP7_75t_L
set core_driver_cell BUFx24_ASAP7_75t_L

# geometry of the tree: the trunk runs down the spine's middle to the point halfway between the
# band's tap and the foot's, and the two branches from there are mirror images
lassign $cluster_spine spine_x0 spine_x1
lassign $cluster_band band_low die_top
set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
set band_y [expr {($band_low + $die_top) / 2}]
set foot_y 15.0
set split_y [expr {($band_y + $foot_y) / 2}]
set pair_y {}
foreach pair {0 1 2 3} {
  lassign [lindex $cluster_cores [expr {2 * $pair}]] name x y orient
  lappend pair_y [expr {$y + [lindex $cluster_core_size 1] / 2}]
}

proc new_buffer {name master x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a net never takes its driver's name: the sign-off timer then reads the SPEF's node names as pins
# of that instance, and the net's wire is lost
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# a chain of buffers through the given points; returns the output net at each point
proc chain {prefix input points} {
  global trunk_cell
  set net $input
  set outputs {}
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [new_buffer ${prefix}_$index $trunk_cell $x $y]
    [$inst findITerm A] connect $net
    set net [new_net ${prefix}_$index]
    [$inst findITerm Y] connect $net
    lappend outputs $net
    incr index
  }
  return $outputs
}

# points no further apart than a trunk buffer drives well
proc points {x from to {step 80.0}} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $step)))}]
  set result {}
  for {set k 1} {$k <= $count} {incr k} {
    lappend result [list $x [expr {$from + ($to - $from) * $k / double($count)}]]
  }
  return $result
}

# sinks of clk by place: the band, each pair with half of each channel, and the foot
set clock_net [[$block findBTerm clk] getNet]
set taps {band pair0 pair1 pair2 pair3 foot}
foreach tap $taps {
  set sinks($tap) {}
}
set pitch [expr {[lindex $pair_y 0] - [lindex $pair_y 1]}]
set core_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "mce_core"} {
    lappend core_pins $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set y [expr {$y / double($dbu)}]
  if {$y >= $cluster_column_top} {
    set tap band
  } elseif {$y < 50.0} {
    set tap foot
  } else {
    set tap pair[expr {min(3, max(0, int(round(([lindex $pair_y 0] - $y) / $pitch))))}]
  }
  lappend sinks($tap) $iterm
}

# trunk from the clock pin to the split, then north and south branches of equal length
set root [new_buffer clock_root $trunk_cell $spine_x [expr {$die_top - 4.0}]]
[$root findITerm A] connect $clock_net
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root} {
    $iterm disconnect
  }
}
set trunk_in [new_net clock_trunk_in]
[$root findITerm Y] connect $trunk_in
set trunk [chain clock_trunk $trunk_in [points $spine_x [expr {$die_top - 4.0}] $split_y]]

# each branch passes its pairs in the same distances as the other, mirrored
set north_stops [list [lindex $pair_y 1] [lindex $pair_y 0] $band_y]
set south_stops [list [lindex $pair_y 2] [lindex $pair_y 3] $foot_y]
foreach side {north south} {
  set from $split_y
  set input [lindex $trunk end]
  set stop_nets {}
  foreach stop [set ${side}_stops] {
    set nets [chain clock_${side}_[llength $stop_nets] $input [points $spine_x $from $stop]]
    set input [lindex $nets end]
    lappend stop_nets $input
    set from $stop
  }
  set branch($side) $stop_nets
}
set tap_input(pair1) [lindex $branch(north) 0]
set tap_input(pair0) [lindex $branch(north) 1]
set tap_input(band) [lindex $branch(north) 2]
set tap_input(pair2) [lindex $branch(south) 0]
set tap_input(pair3) [lindex $branch(south) 1]
set tap_input(foot) [lindex $branch(south) 2]
set tap_y(pair0) [lindex $pair_y 0]
set tap_y(pair1) [lindex $pair_y 1]
set tap_y(pair2) [lindex $pair_y 2]
set tap_y(pair3) [lindex $pair_y 3]
set tap_y(band) $band_y
set tap_y(foot) $foot_y

# one buffer a tap, whose net the tree builder takes from there
set tap_nets {}
foreach tap $taps {
  set inst [new_buffer clock_tap_$tap $tap_cell [expr {$spine_x + 2.0}] $tap_y($tap)]
  [$inst findITerm A] connect $tap_input($tap)
  set net [new_net clock_tap_$tap]
  [$inst findITerm Y] connect $net
  foreach iterm $sinks($tap) {
    $iterm connect $net
  }
  lappend tap_nets $net
  set tap_buffer($tap) $inst
  puts "clock tap $tap: [llength $sinks($tap)] sinks at y $tap_y($tap)"
}

# each core's clock pin has a driver of its own on its pair's branch, padded later to the
# target less the core's own insertion delay
foreach iterm $core_pins {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set pair [expr {min(3, max(0, int(round(([lindex $pair_y 0] - $y / double($dbu) - [lindex $cluster_core_size 1] / 2) / $pitch))))}]
  set box [$iterm getBBox]
  set name [string map {. _} [$inst getName]]
  set driver [new_buffer clock_core_$name $core_driver_cell \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  [$driver findITerm A] connect $tap_input(pair$pair)
  set net [new_net clock_core_$name]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  set core_driver([$inst getName]) $driver
}

# nets behind the clock gates get trees of their own
set gated_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets $net
    }
  }
}

# the management clock: a small tree of its own
set management_net [[$block findBTerm mgmt_clk] getNet]

set trunk_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|trunk|north|south|tap|core)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lappend trunk_insts $inst
  }
}
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

clock_tree_synthesis -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf $tap_cell -clk_nets [lmap net [concat $tap_nets $gated_nets [list $management_net]] { $net getName }] \
  -max_sink_slew 45
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the net that a cell of the tree drives, or "" for a register
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return ""
}

# registers behind a clock net, through the tree's buffers and the clock gates
proc clock_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set next [clock_output [$iterm getInst]]
    if {$next eq ""} {
      lappend found $iterm
    } elseif {$next ne "NULL"} {
      lappend found {*}[clock_registers $next]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  expr {[llength $pins] ? $total / [llength $pins] : 0.0}
}

proc tap_latency {tap} {
  global tap_buffer
  mean_arrival [clock_registers [[$tap_buffer($tap) findITerm Y] getNet]]
}

set insertion [core_insertion]
puts "core insertion delay from its view: $insertion ps"

# pads: buffers ahead of a tap until its registers reach the latest tap's latency
proc pad {inst count} {
  global pad_cell
  set pin "[$inst getName]/A"
  lassign [$inst getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] -buffer_name clock_pad -net_name clock_pad_net \
      -location [list [expr {$x / 1000.0 - 2.0}] [expr {$y / 1000.0}]]
  }
}

# the target is the latest tap's latency before any pad, so that later rounds do not chase it
set pad_delay 17.5
estimate_parasitics -placement
set target 0.0
foreach tap $taps {
  set target [expr {max($target, [tap_latency $tap])}]
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  foreach tap $taps {
    set latency($tap) [tap_latency $tap]
  }
  set changed 0
  foreach tap $taps {
    set count [expr {round(($target - $latency($tap)) / $pad_delay)}]
    puts [format "round %d tap %-5s latency %.1f ps, %d pads" $round $tap $latency($tap) $count]
    if {$count > 0} {
      pad $tap_buffer($tap) $count
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# leaves: the registers on one net. Those behind a clock gate come later than the rest of their
# tap, so the early ones are padded up to the latest leaf's mean. A pad goes as high in the tree
# as the whole branch below it allows, which keeps their number down.
proc clock_leaves {net} {
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set next [clock_output $inst]
    if {$next eq ""} {
      lappend registers $iterm
    } elseif {$next ne "NULL"} {
      lappend leaves {*}[clock_leaves $next]
    }
  }
  if {[llength $registers]} {
    lappend leaves $registers
  }
  return $leaves
}

# pads that a net's branch needs: returns the fewest pads of any register below, and plans the
# rest for the cells and register groups that need more
proc plan_pads {net} {
  global leaf_target pad_delay pad_plan
  set registers {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set next [clock_output [$iterm getInst]]
    if {$next eq ""} {
      lappend registers $iterm
    } elseif {$next ne "NULL"} {
      lappend children [list $iterm [plan_pads $next]]
    }
  }
  set counts [lmap child $children { lindex $child 1 }]
  if {[llength $registers]} {
    set own [expr {max(0, round(($leaf_target - [mean_arrival $registers]) / $pad_delay))}]
    lappend counts $own
  }
  if {![llength $counts]} {
    return 0
  }
  set least [tcl::mathfunc::min {*}$counts]
  if {[llength $registers] && $own > $least} {
    lappend pad_plan [list $registers [expr {$own - $least}]]
  }
  foreach child $children {
    lassign $child iterm count
    if {$count > $least} {
      lappend pad_plan [list [list $iterm] [expr {$count - $least}]]
    }
  }
  return $least
}

estimate_parasitics -placement
set leaf_target 0.0
foreach tap $taps {
  foreach leaf [clock_leaves [[$tap_buffer($tap) findITerm Y] getNet]] {
    set leaf_target [expr {max($leaf_target, [mean_arrival $leaf])}]
  }
}
set pad_plan {}
foreach tap $taps {
  set count [plan_pads [[$tap_buffer($tap) findITerm Y] getNet]]
  if {$count > 0} {
    lappend pad_plan [list [list [$tap_buffer($tap) findITerm A]] $count]
  }
}
set leaf_pads 0
foreach entry $pad_plan {
  lassign $entry iterms count
  set pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $pad_cell -load_pins $pins -buffer_name clock_leaf_pad -net_name clock_leaf_pad_net
    incr leaf_pads
  }
}
puts [format "leaf target %.1f ps: %d pads at %d places" $leaf_target $leaf_pads [llength $pad_plan]]

# a branch padded by its earliest register leaves the others a pad or so short; they get their own
estimate_parasitics -placement
set leaves {}
foreach tap $taps {
  lappend leaves {*}[clock_leaves [[$tap_buffer($tap) findITerm Y] getNet]]
}
set counts [lmap leaf $leaves { expr {round(($leaf_target - [mean_arrival $leaf]) / $pad_delay)} }]
set extra 0
foreach leaf $leaves count $counts {
  set pins [lmap iterm $leaf { sta::db_to_sta_pin $iterm }]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $pad_cell -load_pins $pins -buffer_name clock_leaf_pad -net_name clock_leaf_pad_net
    incr extra
  }
}
puts "leaf pads of the second pass: $extra"
set target $leaf_target

# core clock pins last, against the final target
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach {core driver} [array get core_driver] {
    set late [arrival [[$block findInst $core] findITerm clk]]
    set count [expr {round(($target - $insertion - $late) / $pad_delay)}]
    puts [format "round %d core %s clock pin %.1f ps, target %.1f, %d pads" $round $core $late [expr {$target - $insertion}] $count]
    if {$count > 0} {
      pad $driver $count
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# chains again on the built tree, in its order
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/../scan_order.tcl
estimate_parasitics -placement
restitch_scan_chains $out/reports/3_cts_scan.txt
check_scan_chains $out/reports/3_cts_chains.txt
detailed_placement

# timing with the tree: the SDC again, so the port budgets count from the mean arrival
set ::clock_tree_built 1
read_cluster_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $out/3_cts.odb
write_def $out/3_cts.def

# reports
estimate_parasitics -placement
set report [open $out/reports/3_cts_latency.txt w]
foreach tap $taps {
  set pins [clock_registers [[$tap_buffer($tap) findITerm Y] getNet]]
  set times [lmap pin $pins { arrival $pin }]
  if {[llength $times] == 0} {
    puts $report [format "tap %-5s registers     0" $tap]
    continue
  }
  puts $report [format "tap %-5s registers %5d mean %.1f min %.1f max %.1f ps" $tap [llength $pins] \
    [mean_arrival $pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach {core driver} [array get core_driver] {
  puts $report [format "core %s clock pin %.1f ps" $core [arrival [[$block findInst $core] findITerm clk]]]
}

port_window $report
close $report
report_clock_skew -include_internal_latency > $out/reports/3_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/reports/3_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/3_cts_electrical.rpt
