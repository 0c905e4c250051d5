# static drop of the top's grid where it lands on the cores' M6 straps
set out $::env(IR_OUT)
file mkdir $out
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# a missing input stops the run: no figure is made up
proc read_file {path} {
  if {![file exists $path]} {
    error "missing $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# resistance per square is the kit's resistance per micron times the layer's width, and a via's is
# per cut; M8 and M9, which the kit leaves out, take M7's value per square, more than they have
set rc [read_file $::env(PLATFORM_DIR)/setRC.tcl]
foreach {- name kohms} [regexp -all -inline {set_layer_rc -layer (M\d) -resistance (\S+)} $rc] {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
}
foreach {- name kohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $rc] {
  [$tech findLayer $name] setResistance [expr {$kohms * 1000.0}]
}
set m7 [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $m7
}
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    error "no resistance for $name in the kit's setRC.tcl"
  }
}

# power of the top's own cells, from the sign-off power run
set lines [split [string trim [read_file $::env(IR_CELL_POWER)]] "\n"]
if {[lindex [split [lindex $lines 0] "\t"] 0] ne "instance"} {
  error "no instance column in $::env(IR_CELL_POWER)"
}
set cell_watts {}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  dict set cell_watts [lindex $fields 0] [lindex $fields end]
}

# each core's power from its own sign-off run
set report [read_file $::env(IR_CORE_REPORT)]
if {![regexp {"figures":\s*\{[^\}]*?"power_mw":\s*([0-9.eE+-]+)} $report -> core_mw]} {
  error "no power_mw figure in $::env(IR_CORE_REPORT)"
}
set core_watts [expr {$core_mw / 1000.0}]

# bumps: the feed points of the sign-off configuration
set sources [read_file $::env(IR_SOURCES)]
set supply $::env(IR_SUPPLY)

# landing pins: a square of 0.1 um on M6 under each V6 cut that the top puts on a core's strap,
# on cells of a library written here for the purpose
set lef [open $out/landings.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {name use} {VDD POWER VSS GROUND} {
  puts $lef "MACRO ir_landing_$name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
  puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $name"
  puts $lef "END ir_landing_$name"
}
puts $lef "END LIBRARY"
close $lef
read_lef $out/landings.lef
set half [expr {$dbu / 20}]

set cores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_core"} {
    lappend cores $inst
  }
}
if {![llength $cores]} {
  error "no mce_core instances in $::env(IR_DB)"
}

set list [open $out/landings.csv w]
puts $list "net,index,core,landings,core_w"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set master [[ord::get_db] findMaster ir_landing_$name]

  set cuts {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6"} {
        lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }

  set index 0
  foreach core $cores {
    set outline [$core getBBox]
    set here {}
    foreach cut $cuts {
      lassign $cut x y
      if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
        lappend here $cut
      }
    }
    if {![llength $here]} {
      error "no landings of $name on [$core getName]"
    }
    set share [expr {$core_watts / [llength $here]}]
    set count 0
    foreach cut $here {
      lassign $cut x y
      set landing [odb::dbInst_create $block $master ir_landing_${name}_${index}_$count]
      $landing setLocation [expr {$x - $half}] [expr {$y - $half}]
      $landing setPlacementStatus PLACED
      [$landing findITerm $name] connect $net
      dict set cell_watts [$landing getName] $share
      incr count
    }
    puts $list "$name,$index,[$core getName],$count,$core_watts"
    incr index
  }

  # the sources are the bumps alone, so the ports on the die's edge are taken off
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set points [regexp -inline -line "^sources\\.$name = (.*)$" $sources]
  set feeds [open $out/$name.sources.csv w]
  set volts [expr {$name eq "VDD" ? $supply : 0.0}]
  set bumps 0
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [lindex $points 1]] {
    puts $feeds "$x,$y,1.6,$volts"
    incr bumps
  }
  close $feeds
  if {$bumps < 100} {
    error "only $bumps bumps of $name in $::env(IR_SOURCES)"
  }
  puts "$name: [llength $cuts] V6 cuts, $bumps bumps"
}
close $list

# cores draw nothing at their own pins: their power is on the landings
set unknown {}
foreach inst [$block getInsts] {
  set instance [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "mce_core"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  } elseif {[dict exists $cell_watts $instance]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $cell_watts $instance]
  } else {
    lappend unknown $instance
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] instances, [lindex $unknown 0] first, have no power in $::env(IR_CELL_POWER), which is from another layout"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
  analyze_power_grid -net $name -vsrc $out/$name.sources.csv -voltage_file $out/$name.voltage.csv
}
