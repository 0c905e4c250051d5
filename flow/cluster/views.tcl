source [file dirname [info script]]/common.tcl

# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set view $::env(CLUSTER_VIEW)
set corner [expr {$view eq "lef" ? "slow" : $view}]
set tag [dict get {slow SS fast FF typical TT} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $abstract/mce_core.lef
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $abstract/mce_core_$corner.lib
read_db $out/6_final.odb

# propagated clocks, and scan_en free so that the shift paths stay in the model
set ::clock_tree_built 1
set ::scan_free 1
read_sdc $::env(CLUSTER_VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

file mkdir $out/abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/mce_cluster.lef
} else {
  read_spef $out/final.spef
  write_timing_model -library_name mce_cluster_$corner $out/abstract/mce_cluster_$corner.lib
  report_worst_slack -max
  report_worst_slack -min
}
