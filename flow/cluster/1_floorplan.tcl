source [file dirname [info script]]/common.tcl
read_cluster_libraries
read_verilog $::env(CLUSTER_NETLIST)
link_design mce_cluster
read_cluster_sdc
source $::env(CLUSTER_FLOORPLAN_TCL)

# die and rows
initialize_floorplan -die_area $cluster_die -core_area $cluster_die -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# cores; the RTL puts some under generate blocks, so each is found by the end of its name
set block [ord::get_db_block]
set core_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_core" && [regexp {(^|\.)(u_core\d+)$} [$inst getName] -> - short]} {
    dict set core_insts $short $inst
  }
}
foreach core $cluster_cores {
  lassign $core name x y orient
  set inst [dict get $core_insts $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# rows only where the top's cells belong; the channels between pairs and the one under the notch
# carry wires alone, since cells there end up far from the spine
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set low [expr {[$box yMin] / double($dbu)}]
  set keep {}
  foreach area $cluster_rows {
    lassign $area y0 y1 x0 x1
    if {$low >= $y0 - 0.001 && $low < $y1 - 0.001} {
      set keep [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
    }
  }
  if {$keep eq ""} {
    odb::dbRow_destroy $row
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  set from [expr {$row_x0 + int(ceil(max(0, [lindex $keep 0] - $row_x0) / double($step))) * $step}]
  set to [expr {min($row_x1, [lindex $keep 1])}]
  set sites [expr {($to - $from) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  if {$from == $row_x0 && $to == $row_x1} {
    continue
  }
  odb::dbRow_destroy $row
  if {$sites > 10} {
    odb::dbRow_create $block $name $site $from $y $orient HORIZONTAL $sites $step
  }
}

# notch, closed on every layer; held 0.5 um off its faces, where the gateway's pins sit
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {box} {
  global dbu
  lmap value $box { expr {round($value * $dbu)} }
}
lassign $cluster_notch nx0 ny0 nx1 ny1
lassign [to_dbu [list [expr {$nx0 + 0.5}] [expr {$ny0 + 0.5}] $nx1 $ny1]] nx0 ny0 nx1 ny1
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $nx0 $ny0 $nx1 $ny1
  }
}

# core layers that the abstract leaves open stay closed for the top
foreach core $cluster_cores {
  lassign $core name x y orient
  lassign $cluster_core_size width height
  set low [expr {$orient eq "R0" ? $x : $x + 1.0}]
  set high [expr {$orient eq "R0" ? $x + $width - 1.0 : $x + $width}]
  lassign [to_dbu [list $low $y $high [expr {$y + $height}]]] x0 y0 x1 y1
  foreach name $cluster_core_open_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
  }
}

# pins
source $::env(CLUSTER_PINS_TCL)

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# power grid
source [file dirname [info script]]/pdn.tcl

# scan flops
source [file dirname [info script]]/scan.tcl
swap_scan_flops

report_design_area
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
