source [file join [file dirname [info script]] common.tcl]

# static drop of the placed core, fed over its M6 straps, at the slow corner with every input toggling at 0.1
read_stage 2_4_repair
estimate_parasitics -placement
set_power_activity -input -activity 0.1

# the SRAMs' power of the plan, in place of their typical view's
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002
  } elseif {$master eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0035
  }
}

report_power > $build/reports/power.rpt
analyze_power_grid -net VDD -voltage_file $build/reports/ir_VDD.csv
analyze_power_grid -net VSS -voltage_file $build/reports/ir_VSS.csv
