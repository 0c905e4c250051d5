set platform $::env(PLATFORM_DIR)
set abstract $::env(CLUSTER_ABSTRACT)
set out $::env(CLUSTER_OUT)
set_thread_count 4

# libraries at the slow corner
set vts {L R SL}
set lib_dir $platform/lib/NLDM
proc slow_libs {dir vt} {
  set names {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend names {*}[glob $dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
  lappend names {*}[glob $dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  return $names
}

proc read_cluster_libraries {} {
  global platform abstract vts lib_dir
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $abstract/mce_core.lef
  foreach vt {LVT RVT SLVT} {
    foreach lib [slow_libs $lib_dir $vt] {
      read_liberty $lib
    }
  }
  read_liberty $::env(CLUSTER_CORE_LIB)
}

proc read_cluster_sdc {} {
  global platform
  set ::scan_free 1
  read_sdc $::env(CLUSTER_SDC)
  source $platform/setRC.tcl
  # the platform gives M8 and M9 no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
