source [file join [file dirname [info script]] common.tcl]

read_stage 1_4_pdn

# every flop becomes its scan twin of the same size and Vt; SDFH keeps DFFHQN's inverted output
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}
set swapped 0
set left 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for [$inst getName] ($name)"
    }
    # the twin has more pins, so it takes the flop's place, nets and name
    set flop [$inst getName]
    set scan [odb::dbInst_create $block $twin ${flop}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $flop
    set inst $scan
    [$inst findITerm SE] connect $scan_en
    # until the chains are stitched, each flop shifts its own output
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $qn
    }
    [$inst findITerm SI] connect $qn
    incr swapped
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    incr left
  }
}
puts "scan: $swapped flops swapped, $left other sequential cells"
if {$left} {
  error "scan: $left flops have no scan twin"
}

save_stage 1_5_scan
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
