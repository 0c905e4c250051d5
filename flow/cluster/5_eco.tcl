source [file dirname [info script]]/common.tcl

# the fast corner alone, as sign-off times it: with the slow corner also loaded, the port budgets'
# reference arrival at the fast corner moved, and the scan inputs read 14 ps more hold than alone
set corners fast
read_cluster_libraries
read_db $out/5_detail_route.odb
set ::clock_tree_built 1
read_cluster_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# hold paths from the input ports keep a margin, because sign-off reads them tighter than this session:
# it took the capture clock of scan_in[11]'s first flop 22 ps later (471 against 449 ps at FF, its 5%
# late derate over the whole clock path, which a port path shares with nothing) and read -4.9 ps where
# this session read +13.9 ps; paths between registers agreed
set port_margin 25.0
# only the fast corner is loaded, so an endpoint is buffered only where its fast setup slack is wide;
# the slow corner's setup is judged again in the final stage
set setup_floor 250.0
set delay_cell BUFx2_ASAP7_75t_R

proc extract_routed {name} {
  global out platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/reports/$name.spef
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $out/reports/$name.spef
    } else {
      read_spef $out/reports/$name.spef
    }
  }
}

# endpoints under the margin on port paths, and under the flow's hold margin anywhere, since the
# extracted wires read up to 0.5 ps less than the estimate on the new buffers
proc hold_endpoints {} {
  global port_margin hold_margin
  set pins {}
  foreach {from margin} [list [all_inputs] $port_margin {} $hold_margin] {
    set from_option [expr {[llength $from] ? [list -from $from] : {}}]
    foreach path [find_timing_paths {*}$from_option -path_delay min -slack_max $margin \
                    -group_path_count 2000 -endpoint_path_count 1] {
      lappend pins [get_full_name [$path pin]]
    }
  }
  lsort -unique $pins
}

extract_routed 5_eco_before
global_route -start_incremental
set fixed {}
set skipped {}
for {set round 0} {$round < 3} {incr round} {
  set pins [hold_endpoints]
  puts "round $round: [llength $pins] hold endpoints under the margin"
  if {![llength $pins]} {
    break
  }

  # one delay buffer a round in front of each endpoint, placed at its pin; an endpoint short of setup is left alone
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor} {
      lappend skipped $name
      puts [format "  %s hold %.1f ps, setup %.1f ps: left, setup too short" $name $hold $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -buffer_name hold_eco -net_name hold_eco_net -location $location
    lappend fixed $name
    incr count
    puts [format "  %s hold %.1f ps, setup %.1f ps: buffered" $name $hold $setup]
  }
  if {!$count} {
    break
  }
  estimate_parasitics -placement
}
puts "hold ECO: [llength [lsort -unique $fixed]] endpoints buffered, [llength [lsort -unique $skipped]] left for setup"

# legalize the new buffers alone, then route the nets whose pins they changed
set new_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold_eco* [$inst getName]]} {
    lappend new_insts $inst
  }
}
if {[llength $new_insts]} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/5_eco_congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/reports/5_eco_drc.rpt -verbose 1

  # the first route after the extraction can end with spacing markers; a second one clears them
  set file [open $out/reports/5_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  if {$markers} {
    puts "ECO route: $markers markers, routed once more"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/reports/5_eco_drc.rpt -verbose 1
  }
} else {
  global_route -end_incremental
}
set antennas [check_antennas -report_file $out/reports/5_eco_antenna.rpt]
puts "antenna violations $antennas"

write_db $out/5_eco.odb
write_def $out/5_eco.def

# hold after the ECO, on the new wires
extract_routed 5_eco_after
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -from [all_inputs] -group_path_count 20 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $out/reports/5_eco_port_hold.rpt
