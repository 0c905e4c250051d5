read_db $::env(BUS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BUS_OUT) w]

proc place {inst} {
  global dbu
  lassign [$inst getLocation] x y
  format "%.2f %.2f" [expr {$x / $dbu}] [expr {$y / $dbu}]
}

proc pin_place {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  format "%.2f %.2f" [expr {$x / $dbu}] [expr {$y / $dbu}]
}

proc plain {name} {
  string map {\\ {}} $name
}

# back from a sink through buffers and inverters to the cell or port that launches it
proc trace {bus iterm} {
  global out
  set sink [$iterm getInst]
  set net [$iterm getNet]
  set stages {}
  set nets {}
  set source port
  set source_place "- -"
  while {$net ne "NULL"} {
    lappend nets [plain [$net getName]]
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      set source [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "none"}]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      return
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      set source [plain [$inst getName]]
      set source_place [expr {$master eq "mce_core" ? [pin_place $driver] : [place $inst]}]
      break
    }
    lappend stages "[plain [$inst getName]]:$master:[join [place $inst] :]"
    set net [[$inst findITerm A] getNet]
  }
  set sink_place [expr {[[$sink getMaster] getName] eq "mce_core" ? [pin_place $iterm] : [place $sink]}]
  puts $out [join [list chain $bus [plain [$sink getName]]/[[$iterm getMTerm] getName] $sink_place $source $source_place \
    [join $stages ,] [join $nets ,]] \t]
}

# sinks of each bus: its station registers, and the cores' input pins that it feeds
set station_buses {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend station_buses order$pair "^g_station\\\[$pair\\\]\\.u_station\\.ord_(valid|data)"
  lappend station_buses credit$pair "^g_station\\\[$pair\\\]\\.u_station\\.credit_q"
  lappend station_buses config$pair "^g_station\\\[$pair\\\]\\.u_station\\.cfg_"
  lappend station_buses reset$pair "^g_station\\\[$pair\\\]\\.u_station\\.\[a-z_\]*rst_n"
  lappend station_buses report$pair "^g_pair\\\[$pair\\\]\\.(u_merge\\.(g_core\\\[\\d\\\]\\.rpt_capture|link_rpt_)|g_report_hop\\\[\\d\\\]\\.u_hop\\.)"
  lappend station_buses update$pair "^g_pair\\\[$pair\\\]\\.(u_merge\\.(g_core\\\[\\d\\\]\\.upd_capture|link_upd_)|g_update_hop\\\[\\d\\\]\\.u_hop\\.)"
}
lappend station_buses scan {^scan_lockup}
# the links end in the arbiter and the book merge, told apart later by their sources
lappend station_buses arbiter {^u_arbiter\.} book_merge {^u_book_merge\.}
set core_buses {order {^ord_(valid|data)} config {^cfg_(valid|we|addr|wdata)} reset {^rst_n$} scan {^scan_in}}

set cores 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  if {[$master getName] eq "mce_core"} {
    incr cores
    regexp {(\d+)$} $name -> index
    set pair [expr {$index / 2}]
    puts $out [join [list core $name [place $inst] [$inst getOrient] [llength [$master getMTerms]]] \t]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      foreach {bus pattern} $core_buses {
        if {[regexp $pattern $pin]} {
          trace [expr {$bus eq "scan" ? "scan" : "$bus$pair"}] $iterm
        }
      }
    }
    continue
  }
  if {![$master isSequential] && ![regexp {^DLL} [$master getName]]} {
    continue
  }
  foreach {bus pattern} $station_buses {
    if {![regexp $pattern $name]} {
      continue
    }
    puts $out [join [list register $bus $name [$master getName] [place $inst]] \t]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        trace $bus $iterm
      }
    }
    break
  }
}

# the clock tree of clk down to the taps and the cores' drivers
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^clock_(root|trunk|north|south|tap|core)} $name]} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    puts $out [join [list clock $name [[$inst getMaster] getName] [place $inst] [plain [$input getName]] [plain [$output getName]]] \t]
  }
}

# a core output that reaches another core's input, or a top port, without a top cell between would be a
# feedthrough
set through 0
foreach net [$block getNets] {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "mce_core"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } else {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {$driver ne "" && ([llength [lsearch -all -inline -not $loads $driver]] || [llength [$net getBTerms]])} {
    incr through
    puts $out [join [list through [plain [$net getName]] $driver] \t]
  }
}
puts $out [join [list summary cores $cores feedthrough_nets $through] \t]

# the cluster's pins, by layer and place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
      puts $out [join [list port [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [format "%.3f %.3f" $x $y]] \t]
    }
  }
}
close $out
