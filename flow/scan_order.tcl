# scan order once the clock tree is built: a chain runs leaf by leaf, each leaf's flops in a
# short walk, and from one leaf to the next only towards an earlier clock. A shift hop's hold slack is
# the launch flop's clock arrival plus its clock to QN, less the capture flop's arrival and hold time:
# a capture flop clocked later than its launch flop loses that skew from its hold slack, one clocked
# earlier gains it. So the leaves follow in falling order of their arrival at the fast corner, where
# hold binds, and a leaf may be taken out of turn only if it arrives at most the window later than
# the leaf before it, which keeps the hops short.

proc flop_point {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# earliest clock arrival over the corners loaded, that is the fast corner's
proc clock_arrival {inst} {
  get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise
}

# flops grouped by the clock net that drives them; each leaf is {arrival x y flops}
proc clock_leaves_of {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaves {}
  dict for {net members} $groups {
    set arrival 0.0
    set x 0.0
    set y 0.0
    foreach flop $members {
      set arrival [expr {$arrival + [clock_arrival $flop]}]
      lassign [flop_point $flop] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    set count [llength $members]
    lappend leaves [list [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  return $leaves
}

# nearest neighbour walk through the flops of one leaf
proc leaf_walk {flops point} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set d [distance $point [flop_point $flop]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set point [flop_point $flop]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# chain order of the given leaves from a start point; window in ps
proc clock_order {leaves point window} {
  set order {}
  while {[llength $leaves]} {
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 0 }]]
    set best -1
    set best_distance inf
    set index 0
    foreach leaf $leaves {
      lassign $leaf arrival x y
      if {$arrival >= $latest - $window} {
        set d [distance $point [list $x $y]]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
      }
      incr index
    }
    set walk [leaf_walk [lindex $leaves $best 3] $point]
    lappend order {*}$walk
    set point [flop_point [lindex $walk end]]
    set leaves [lreplace $leaves $best $best]
  }
  return $order
}

# a chain between two fixed points: the leaf nearest each point at its end, the rest in clock order.
# The two end hops may go to a later clock; in return both end wires stay short.
proc chain_order {leaves start end window} {
  if {[llength $leaves] < 3} {
    return [clock_order $leaves $start $window]
  }
  set ends {}
  foreach point [list $start $end] {
    set best 0
    set best_distance inf
    set index 0
    foreach leaf $leaves {
      set d [distance $point [lrange $leaf 1 2]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lappend ends [lindex $leaves $best 3]
    set leaves [lreplace $leaves $best $best]
  }
  set head [leaf_walk [lindex $ends 0] $start]
  set tail [lreverse [leaf_walk [lindex $ends 1] $end]]
  concat $head [clock_order $leaves [flop_point [lindex $head end]] $window] $tail
}

# the net that reaches the first chain element from a scan input, past the port's buffers
proc chain_entry {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ([regexp {^DLL} $master] && $pin eq "D") || ($master eq "mce_core" && [regexp {^scan_in} $pin])} {
        return $net
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan: no chain element behind net [$net getName]"
}

# the buffer next to an output port, or the port itself, whose input the last chain element drives.
# the walk back stops at a buffer whose output also feeds logic: design repair can put one between the
# last flop and the port's buffer, and moving its input would change a functional net
proc chain_exit {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > ($buffer eq "" ? 0 : 1)} {
      break
    }
    if {$driver eq "" || ![regexp {^(BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set buffer $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$buffer eq ""} {
    return [list port $bterm]
  }
  return [list buffer $buffer]
}

# the last flop of a chain drives its scan output; returns the input that it now drives
proc chain_finish {block port net} {
  lassign [chain_exit $block $port] kind what
  if {$kind eq "buffer"} {
    set input [$what findITerm A]
    $input disconnect
    $input connect $net
    return $input
  }
  $what disconnect
  $what connect $net
  return ""
}

# the nets of the shift hops as stitched, read before the chains change
proc scan_hop_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pin [expr {[string match SDFH* $master] ? "SI" : ([string match DLL* $master] ? "D" : "")}]
    if {$pin ne ""} {
      lappend nets [[$inst findITerm $pin] getNet]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out} [$bterm getName]]} {
      lassign [chain_exit $block [$bterm getName]] kind what
      if {$kind eq "buffer"} {
        lappend nets [[$what findITerm A] getNet]
      }
    }
  }
  lsort -unique $nets
}

# buffers and inverters on those nets that the new order left without a load, back to the flop
proc remove_loose_buffers {nets} {
  set removed 0
  set live [dict create]
  foreach net $nets {
    dict set live [$net getName] $net
  }
  while {[dict size $live]} {
    set next [dict create]
    dict for {name net} $live {
      if {[llength [$net getBTerms]]} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads} {
        continue
      }
      if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed
        if {$input ne "NULL"} {
          dict set next [$input getName] $input
        }
      }
      if {[llength [$net getITerms]] == 0} {
        dict unset next $name
        odb::dbNet_destroy $net
      }
    }
    set live $next
  }
  puts "scan: $removed buffers left without a load removed"
}

# the hop from each flop to the next, and where the clock of each hop goes
proc thread_chain {flops net} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $net
}

# shift hops of a chain by leaf: within one, towards an earlier clock, towards a later one
proc hop_counts {flops} {
  set same 0
  set earlier 0
  set later 0
  set worst 0.0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
      incr same
      continue
    }
    set skew [expr {[clock_arrival $to] - [clock_arrival $from]}]
    if {$skew > 0} {
      incr later
      set worst [expr {max($worst, $skew)}]
    } else {
      incr earlier
    }
  }
  list $same $earlier $later $worst
}

# a hop to a load further away than the limit (um) gets a buffer beside its launch flop, so that the
# scan wire does not load the functional net of that flop's output
proc buffer_far_load {flop iterm limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set a [flop_point $flop]
  if {$iterm eq "" || [distance $a [flop_point [$iterm getInst]]] <= $limit * $dbu} {
    return 0
  }
  insert_buffer -buffer_cell $::scan_hop_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] -buffer_name scan_hop \
    -net_name scan_hop_net -location [list [expr {[lindex $a 0] / double($dbu)}] [expr {[lindex $a 1] / double($dbu)}]]
  return 1
}

proc buffer_long_hops {flops limit} {
  set count 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr count [buffer_far_load $from [$to findITerm SI] $limit]
  }
  return $count
}
