set platform $::env(PLATFORM_DIR)
set abstract $::env(CLUSTER_ABSTRACT)
set out $::env(CLUSTER_OUT)
set_thread_count 4

# libraries: the slow corner, and the fast one for hold once the core has a fast view
set vts {L R SL}
set lib_dir $platform/lib/NLDM
set corners slow
if {[info exists ::env(CLUSTER_CORE_LIB_FAST)] && $::env(CLUSTER_CORE_LIB_FAST) ne ""} {
  set corners {slow fast}
}
# by release, since the kit holds two releases of some libraries (SIMPLE RVT FF), whose arcs differ
proc corner_libs {dir vt corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set names {}
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend names $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
  }
  lappend names $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  return $names
}

proc read_cluster_libraries {} {
  global platform abstract vts lib_dir corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $abstract/mce_core.lef
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs {}
    foreach vt {LVT RVT SLVT} {
      lappend libs {*}[corner_libs $lib_dir $vt $corner]
    }
    lappend libs $::env([dict get {slow CLUSTER_CORE_LIB fast CLUSTER_CORE_LIB_FAST} $corner])
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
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

# hold repair margin over the SDC's 8 ps of uncertainty: with 10 ps the flat timing of the routed
# cluster kept 7.5 ps at its worst top path, so 2.5 ps were used between this flow and it
set hold_margin 3

# a shift hop longer than this (um) gets a buffer beside its launch flop
set scan_hop_limit 10.0
set scan_hop_buffer BUFx2_ASAP7_75t_R

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}

# the core's own insertion delay, from the max_clock_tree_path arc of its clock pin in the slow view
proc core_insertion {} {
  set file [open $::env(CLUSTER_CORE_LIB)]
  set text [read $file]
  close $file
  set at [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $at]
  if {$at < 0 || $arc < 0} {
    return 0.0
  }
  regexp {values\("([-\d.]+)} [string range $text $arc [expr {$arc + 400}]] -> value
  return $value
}

proc core_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mce_core"} {
      lappend pins [sta::db_to_sta_pin [$inst findITerm clk]]
    }
  }
  return $pins
}
