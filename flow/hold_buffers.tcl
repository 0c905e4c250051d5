proc hold_buffer {inst} {
  regexp {^hold(_eco)?[0-9]*$} [$inst getName]
}

proc buffer_like {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the loads behind a hold buffer, through any buffers and inverters
proc hold_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_like $inst] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend loads {*}[hold_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

# the cell or port that drives a net, through buffers and inverters
proc hold_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![buffer_like $inst] || [$inst findITerm A] eq "NULL"} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc shift_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  expr {$pin eq "SI" || ([regexp {^DLL} $master] && $pin eq "D") || ($master eq "mce_core" && [regexp {^scan_in} $pin])}
}

# hold buffers by the path they sit on: shift hops between chain elements, ports, or functional paths;
# a shift hop counts as within one leaf when both flops hang on the same clock net
proc hold_buffer_report {report} {
  set block [ord::get_db_block]
  set counts [dict create shift_same_leaf 0 shift_other_leaf 0 shift_core_boundary 0 port 0 functional 0]
  set total 0
  foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
      continue
    }
    incr total
    set source [hold_source [[$inst findITerm A] getNet]]
    set loads [hold_loads [[$inst findITerm Y] getNet]]
    set kind functional
    if {[lindex $source 0] eq "port" || [lsearch -index 0 $loads port] >= 0} {
      set kind port
    } elseif {[llength $loads] && [lindex $source 0] eq "pin"} {
      set shift 1
      foreach load $loads {
        if {![shift_load [lindex $load 1]]} {
          set shift 0
        }
      }
      if {$shift} {
        set from [[lindex $source 1] getInst]
        set kind shift_core_boundary
        set to [[lindex [lindex $loads 0] 1] getInst]
        set from_clock [$from findITerm CLK]
        set to_clock [$to findITerm CLK]
        if {$from_clock ne "NULL" && $to_clock ne "NULL" && [[$from getMaster] getName] ne "mce_core" \
              && [[$to getMaster] getName] ne "mce_core"} {
          set kind [expr {[$from_clock getNet] eq [$to_clock getNet] ? "shift_same_leaf" : "shift_other_leaf"}]
        }
      }
    }
    dict incr counts $kind
  }
  set file [open $report w]
  puts $file "hold buffers $total"
  dict for {kind count} $counts {
    puts $file [format "%-20s %6d" $kind $count]
  }
  close $file
  puts "hold buffers: $total, [dict get $counts shift_same_leaf] + [dict get $counts shift_other_leaf] +\
    [dict get $counts shift_core_boundary] on shift hops, [dict get $counts port] on ports, [dict get $counts functional] functional"
}
