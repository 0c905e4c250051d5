source [file dirname [info script]]/common.tcl
read_cluster_libraries
read_db $out/4_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# M8 and M9 carry the supply mesh alone. Signals stay off M1, as in the core: the router's M1
# across a cell's pin stub widens the M1 around the stub's V0, which breaks V0.M1.AUX.3
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/reports/5_detail_route_drc.rpt -verbose 1

set ::clock_tree_built 1
read_cluster_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# new and resized cells alone are legalized, and the router wires the nets that a repair left bare
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc route_changed {masters label} {
  global out
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  puts "$label: [llength $changed] cells new or resized"
  if {![llength $changed]} {
    global_route -end_incremental
    return
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/reports/5_detail_route_drc.rpt -verbose 1
}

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

# slews on the extracted wires. A net that the router takes around a crowded place can read far more
# than its estimate at global routing: in run T12 two nets at the band's corner had 38 fF of wire and
# read 394 and 401 ps at SS against the 320 ps limit, where the estimate read 140 ps
extract_routed 5_detail_route
report_check_types -max_slew -max_capacitance -violators > $out/reports/5_detail_route_electrical.rpt

set masters [cell_masters]
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
route_changed $masters "slew repair"

# setup on the new wires, by sizing alone. The slew repair's buffers are the smallest that meet the
# limit: on a 548 um scan hop in run T15 they cost 42 ps, where the global route had met setup
extract_routed 5_detail_route_sized
set masters [cell_masters]
global_route -start_incremental
repair_timing -setup -sequence "sizeup,swap"
route_changed $masters "setup sizing"

set antennas [check_antennas -report_file $out/reports/5_detail_route_antenna.rpt]
puts "antenna violations $antennas"

write_db $out/5_detail_route.odb
write_def $out/5_detail_route.def
