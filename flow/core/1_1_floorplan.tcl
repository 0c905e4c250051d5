source [file join [file dirname [info script]] common.tcl]

read_stage 1_0_netlist

proc place_sram {master pattern x y orient} {
  set inst [find_macro $master $pattern]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# outline and SRAMs from the floorplan script
source $build/floorplan.tcl
initialize_floorplan -die_area "0 0 $core_width $core_height" -core_area "0 0 $core_width $core_height" -site $site
source $::env(TRACKS_TCL)

foreach sram $srams {
  place_sram {*}$sram
}

save_stage 1_1_floorplan
