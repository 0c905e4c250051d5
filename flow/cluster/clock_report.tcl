proc arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# registers behind an input port and ahead of an output port, through the port buffers
proc port_flops {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[regexp {^(BUF|INV)} $master]} {
        lappend found {*}[port_flops [[$inst findITerm Y] getNet] in]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found [$inst findITerm CLK]
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[regexp {^(BUF|INV)} $master]} {
        lappend found {*}[port_flops [[$inst findITerm A] getNet] out]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found [$inst findITerm CLK]
      }
    }
  }
  return $found
}

# clock arrival window of the port registers: the gateway's at the head, the publisher's at the foot
proc port_window {report} {
  set port_clocks {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(ord_|rpt[01]_|book_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    lappend port_clocks {*}[port_flops [$bterm getNet] $direction]
  }
  set port_clocks [lsort -unique $port_clocks]
  set times [lmap pin $port_clocks { arrival $pin }]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  puts $report [format "port registers %d, clock arrival %.1f to %.1f ps, window %.1f ps" \
    [llength $port_clocks] $early $late [expr {$late - $early}]]
  foreach pin $port_clocks time $times {
    if {$time == $early || $time == $late} {
      puts $report [format "  %s/CLK %.1f ps" [[$pin getInst] getName] $time]
    }
  }
}

# clock arrival at every register of a clock, from the pins of the flops and latches
proc register_window {report clock} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%s registers %d, clock arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
