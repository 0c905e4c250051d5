source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

# figures for the outline: cell area with every flop already a scan flop
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros "\"[$inst getName]\": \"[$master getName]\""
    continue
  }
  incr cells
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    incr flops
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set tap [$db findMaster $::env(TAP_CELL)]

set ports {}
foreach term [$block getBTerms] {
  lappend ports "\"[$term getName]\": \"[string tolower [$term getIoType]]\""
}

set fh [open $build/1_0_figures.json w]
puts $fh "{\"cells\": $cells, \"flops\": $flops, \"cell_area\": $cell_area, \"macro_area\": $macro_area,"
puts $fh " \"tap_width\": [expr {[$tap getWidth] / double($dbu)}], \"row_height\": [expr {[$tap getHeight] / double($dbu)}],"
puts $fh " \"macros\": {[join $macros {, }]},"
puts $fh " \"ports\": {[join $ports {, }]}}"
close $fh

save_stage 1_0_netlist
