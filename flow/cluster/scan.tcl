proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# the clock port behind a register, through buffers and clock gates, the built tree's pads too
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind what
    if {$kind eq "port"} {
      return $what
    }
    if {$kind ne "inst"} {
      break
    }
    set next [$what findITerm CLK]
    if {$next eq "NULL"} {
      set next [$what findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

# plain flops become scan flops of the same drive; SE goes to scan_en and SI waits for stitching
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      if {[regexp {^(DFF|DLL|DHL|SDFL)} $master]} {
        error "no scan twin for [$inst getName] ($master)"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

proc is_scan_flop {inst} {
  regexp {^SDFH} [[$inst getMaster] getName]
}

# first stage of a synchronizer: its D comes straight from a port or from a register of another clock
proc sync_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [net_driver $net] kind what
  if {$kind eq "port"} {
    return 1
  }
  if {$kind eq "inst" && [is_scan_flop $what] && [clock_root $what] ne [clock_root $inst]} {
    return 1
  }
  return 0
}

proc core_instance {short} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mce_core" && [regexp "(^|\\.)$short\$" [$inst getName]]} {
      return $inst
    }
  }
  error "scan: no core $short"
}

proc place_near {inst iterm} {
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc lockup {name d_net clock_net near} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm D] connect $d_net
  [$latch findITerm CLK] connect $clock_net
  place_near $latch $near
  return [output_net $latch Q]
}

proc thread {flops net} {
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }
  return $net
}

proc finish_chain {net port} {
  set out [port_net $port]
  lassign [net_driver $out] kind what
  if {$kind eq "inst" && [$what findITerm A] ne "NULL"} {
    set input [$what findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $out
    [[ord::get_db_block] findBTerm $port] disconnect
    [[ord::get_db_block] findBTerm $port] connect $net
  }
  return $old
}

# keep a chain from ending on a synchronizer's first stage
proc settle_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![sync_first_stage [lindex $flops $k]]} {
      set keep [lindex $flops $k]
      return [concat [lreplace $flops $k $k] [list $keep]]
    }
  }
  error "scan: every flop of a chain is a synchronizer's first stage"
}

# serpentine by rows of 5.4 um from north to south
proc route_order {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {-int($y / 5400)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# chains 0 to 15: top flops, then half of the chains of core c/2 between lockups, then more top flops
proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set main {}
  set management {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    switch -- [clock_root $inst] {
      clk { lappend main $inst }
      mgmt_clk { lappend management $inst }
      default { error "scan: [$inst getName] is on no known clock" }
    }
  }
  set main [route_order $main]
  set management [route_order $management]

  set clock_net [port_net clk]
  set loose {}
  # each core's chains are split between its two top chains
  set core_inputs [llength [lsearch -all -regexp [lmap iterm [[core_instance u_core0] getITerms] {
    [$iterm getMTerm] getName }] {^scan_in\[}]]
  set per_chain [expr {$core_inputs / 2}]
  set file [open $report w]
  set chains 16

  # a chain runs from the north edge down to its core and back, so both of its ports stay near its
  # flops; a flop goes to the chains whose turn lies south of it, in turn
  set turns {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set core [core_instance u_core[expr {$chain / 2}]]
    lassign [$core getLocation] x y
    lappend turns $y
  }
  set next 0
  foreach flop $main {
    lassign [$flop getLocation] x y
    for {set tries 0} {$tries < $chains} {incr tries} {
      set chain [expr {($next + $tries) % $chains}]
      if {[lindex $turns $chain] <= $y} {
        break
      }
    }
    lappend members($chain) $flop
    set next [expr {($chain + 1) % $chains}]
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set down {}
    set up {}
    foreach {first second} $members($chain) {
      lappend down $first
      if {$second ne ""} {
        lappend up $second
      }
    }
    set head $down
    set tail [settle_end [lreverse $up]]
    set core [core_instance u_core[expr {$chain / 2}]]
    set net [thread $head [port_net scan_in\[$chain\]]]
    set core_chains {}
    for {set k 0} {$k < $per_chain} {incr k} {
      lappend core_chains [expr {$per_chain * ($chain % 2) + $k}]
    }
    set entry [$core findITerm "scan_in\[[lindex $core_chains 0]\]"]
    set net [lockup scan_lockup_in_$chain $net $clock_net $entry]
    foreach k $core_chains {
      set iterm [$core findITerm "scan_in\[$k\]"]
      lappend loose [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      set net [output_net $core "scan_out\[$k\]"]
    }
    set exit [$core findITerm "scan_out\[[lindex $core_chains end]\]"]
    set net [lockup scan_lockup_out_$chain $net $clock_net $exit]
    set net [thread $tail $net]
    lappend loose [finish_chain $net scan_out\[$chain\]]
    puts $file "chain $chain: [llength $head] top flops, [$core getName] chains $core_chains between lockups, [llength $tail] top flops"
  }
  set tail [settle_end $management]
  set net [thread $tail [port_net scan_in\[16\]]]
  lappend loose [finish_chain $net scan_out\[16\]]
  puts $file "chain 16: [llength $tail] mgmt_clk flops"
  close $file

  # constant drivers that nothing reads any more
  foreach net [lsort -unique $loose] {
    if {$net eq "NULL" || [catch {$net getName}]} {
      continue
    }
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan: [llength $main] clk flops in 16 chains, [llength $management] mgmt_clk flops in chain 16"
}

# the next element of a chain on a net: a flop's SI, a lockup's D, a core's scan input or the
# output port, looking through the buffers and inverters that repair puts on the way
proc chain_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {$master eq "mce_core" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list core $inst $index]
    } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      set sub [chain_next [[$inst findITerm Y] getNet]]
      if {$sub ne ""} {
        lappend found $sub
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: net [$net getName] feeds [llength $found] chain elements"
  }
  return [lindex $found 0]
}

# walks every chain from its scan_in port to its scan_out port and counts what it meets
proc check_scan_chains {report} {
  set file [open $report w]
  set failures 0
  set total 0
  for {set chain 0} {$chain <= 16} {incr chain} {
    set net [port_net scan_in\[$chain\]]
    set side top
    set flops 0
    set latches 0
    set cores {}
    set last ""
    set problem ""
    for {set steps 0} {$steps < 100000} {incr steps} {
      set next [chain_next $net]
      lassign $next kind what index
      if {$kind eq ""} {
        set problem "ends on net [$net getName] without reaching scan_out"
        break
      }
      if {$kind eq "port"} {
        if {$what ne "scan_out\[$chain\]"} {
          set problem "reaches $what"
        }
        break
      }
      if {$kind eq "flop"} {
        if {$side ne "top"} {
          set problem "passes from a core to [$what getName] without a lockup"
          break
        }
        incr flops
        set last $what
        set net [[$what findITerm QN] getNet]
      } elseif {$kind eq "lockup"} {
        incr latches
        set side [expr {$side eq "core" ? "top" : "latch"}]
        set net [[$what findITerm Q] getNet]
      } else {
        if {$side eq "top"} {
          set problem "passes from the top into [$what getName] without a lockup"
          break
        }
        set side core
        lappend cores "[$what getName]/$index"
        set net [[$what findITerm "scan_out\[$index\]"] getNet]
      }
      if {$net eq "NULL"} {
        set problem "stops at an unconnected output"
        break
      }
    }
    if {$problem eq "" && $last ne "" && [sync_first_stage $last]} {
      set problem "ends on the synchronizer stage [$last getName]"
    }
    if {$problem ne ""} {
      incr failures
      puts $file "chain $chain: FAIL, $problem"
    } else {
      puts $file "chain $chain: $flops top flops, $latches lockups, core chains $cores"
    }
    incr total $flops
  }
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      incr scan_flops
    }
  }
  puts $file "scan flops on chains $total of $scan_flops"
  close $file
  if {$failures || $total != $scan_flops} {
    error "scan: chain check failed, see $report"
  }
  puts "scan: every chain checked, $total flops"
}

# the net driven by a cell of the clock tree, or "" for a register
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return ""
}

# leaves below a clock net in the order of a walk down the tree, the branch that arrives later first
# at every fork; returns {leaves total count}, a leaf being {arrival x y flops}. Consecutive leaves
# then share as much of the tree as they can. Below the last cell that a hop's two clock paths share,
# the timer derates them apart, 5% each way, and with the trunk, taps and pads of this tree that
# outweighs the skew between leaves that the core's order goes by.
proc tree_leaves {net members} {
  set own {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set next [tree_output $inst]
    if {$next eq ""} {
      if {[dict exists $members [$inst getName]]} {
        lappend own $inst
      }
    } elseif {$next ne "NULL"} {
      set branch [tree_leaves $next $members]
      if {[lindex $branch 2]} {
        lappend branches $branch
      }
    }
  }
  if {[llength $own]} {
    set leaf [clock_leaves_of $own]
    lappend branches [list $leaf [expr {[lindex $leaf 0 0] * [llength $own]}] [llength $own]]
  }
  set leaves {}
  set total 0.0
  set count 0
  foreach branch [lsort -decreasing -command {apply {{a b} {
      expr {[lindex $a 1] / [lindex $a 2] < [lindex $b 1] / [lindex $b 2] ? -1 : 1}
    }}} $branches] {
    lappend leaves {*}[lindex $branch 0]
    set total [expr {$total + [lindex $branch 1]}]
    incr count [lindex $branch 2]
  }
  list $leaves $total $count
}

# a run of leaves between two fixed points: the leaf nearest each point at its end, the rest in
# tree order
proc tree_chain_order {leaves start end} {
  set ends {}
  if {[llength $leaves] >= 3} {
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
      lappend ends [lindex $leaves $best]
      set leaves [lreplace $leaves $best $best]
    }
    set leaves [concat [lrange $ends 0 0] $leaves]
  }
  set order {}
  set point $start
  foreach leaf $leaves {
    set walk [leaf_walk [lindex $leaf 3] $point]
    lappend order {*}$walk
    set point [flop_point [lindex $walk end]]
  }
  if {[llength $ends]} {
    lappend order {*}[lreverse [leaf_walk [lindex $ends 1 3] $end]]
  }
  return $order
}

# chains again once the tree is built, in the order of the tree: the same
# ports, cores and lockups, each chain a run of the tree's leaves
proc restitch_scan_chains {report} {
  set block [ord::get_db_block]
  set main [dict create]
  set management [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    switch -- [clock_root $inst] {
      clk { dict set main [$inst getName] 1 }
      mgmt_clk { dict set management [$inst getName] 1 }
      default { error "scan: [$inst getName] is on no known clock" }
    }
  }
  set chains 16

  # the leaves in tree order. The leaf nearest each of a chain's two ports starts or ends it, so
  # that the port paths stay short where the chain's core lies far south of them.
  set leaves [lindex [tree_leaves [port_net clk] $main] 0]
  set taken 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach side {in out} {
      set point [flop_point_of_port $block scan_${side}\[$chain\]]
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
      set port_leaf($chain,$side) [lindex $leaves $best]
      incr taken [llength [lindex $leaves $best 3]]
      set leaves [lreplace $leaves $best $best]
    }
  }

  # the other leaves cut into runs of equal length; a run goes to the chain whose core lies in the
  # same rank from north to south, so that its hops to the core stay short
  set size [expr {int(ceil(([dict size $main] - $taken) / double($chains)))}]
  set runs {}
  set run {}
  set filled 0
  foreach leaf $leaves {
    lassign $leaf arrival x y members
    while {[llength $members]} {
      set take [expr {min($size - $filled, [llength $members])}]
      lappend run [list $arrival $x $y [lrange $members 0 [expr {$take - 1}]]]
      set members [lrange $members $take end]
      incr filled $take
      if {$filled == $size} {
        lappend runs $run
        set run {}
        set filled 0
      }
    }
  }
  if {[llength $run]} {
    lappend runs $run
  }
  set ranked_runs [lsort -real -decreasing -index 1 [lmap run $runs { list $run [run_height $run] }]]
  set ranked_chains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [[core_instance u_core[expr {$chain / 2}]] getLocation] x y
    lappend ranked_chains [list $chain $y]
  }
  set ranked_chains [lsort -integer -decreasing -index 1 $ranked_chains]
  foreach pair $ranked_chains ranked $ranked_runs {
    set run_of([lindex $pair 0]) [lindex $ranked 0]
  }

  # each chain's first net is found before any flop leaves its old chain
  set old_hops [scan_hop_nets]
  for {set chain 0} {$chain <= $chains} {incr chain} {
    set entry($chain) [chain_entry [port_net scan_in\[$chain\]]]
  }
  set file [open $report w]
  set totals {0 0 0 0.0}
  for {set chain 0} {$chain < $chains} {incr chain} {
    # the first half of the run goes from scan_in to the first lockup, the rest from the second lockup
    # to scan_out; the leaf nearest each of these points is put at that end
    set run $run_of($chain)
    set half [expr {[llength $run] / 2}]
    set lockup_in [$block findInst scan_lockup_in_$chain]
    set lockup_out [$block findInst scan_lockup_out_$chain]
    set in_leaf [leaf_walk [lindex $port_leaf($chain,in) 3] [flop_point_of_port $block scan_in\[$chain\]]]
    set out_leaf [lreverse [leaf_walk [lindex $port_leaf($chain,out) 3] [flop_point_of_port $block scan_out\[$chain\]]]]
    set head [concat $in_leaf [tree_chain_order [lrange $run 0 [expr {$half - 1}]] [flop_point [lindex $in_leaf end]] [flop_point $lockup_in]]]
    set tail [settle_end [concat [tree_chain_order [lrange $run $half end] [flop_point $lockup_out] [flop_point [lindex $out_leaf 0]]] $out_leaf]]
    set order [concat $head $tail]
    set net [thread_chain $head $entry($chain)]
    set d [$lockup_in findITerm D]
    $d disconnect
    $d connect $net
    set net [thread_chain $tail [[$lockup_out findITerm Q] getNet]]
    set exit [chain_finish $block scan_out\[$chain\] $net]
    set buffered [expr {[buffer_long_hops $head $::scan_hop_limit] + [buffer_long_hops $tail $::scan_hop_limit]}]
    incr buffered [buffer_far_load [lindex $head end] $d $::scan_hop_limit]
    incr buffered [buffer_far_load [lindex $tail end] $exit $::scan_hop_limit]
    set hops [add_hops [hop_counts $head] [hop_counts $tail]]
    set totals [add_hops $totals $hops]
    puts $file [format "chain %d: %d top flops in %d leaves, hops within a leaf %d, to an earlier leaf %d, to a later leaf %d (up to %.1f ps), %d long hops buffered" \
      $chain [llength $order] [expr {[llength $run] + 2}] {*}$hops $buffered]
  }
  set mgmt_leaves [lindex [tree_leaves [port_net mgmt_clk] $management] 0]
  set order [settle_end [tree_chain_order $mgmt_leaves [flop_point_of_port $block scan_in\[16\]] \
    [flop_point_of_port $block scan_out\[16\]]]]
  set net [thread_chain $order $entry(16)]
  set exit [chain_finish $block scan_out\[16\] $net]
  buffer_long_hops $order $::scan_hop_limit
  buffer_far_load [lindex $order end] $exit $::scan_hop_limit
  set hops [hop_counts $order]
  set totals [add_hops $totals $hops]
  puts $file [format "chain 16: %d mgmt_clk flops in %d leaves, hops within a leaf %d, to an earlier leaf %d, to a later leaf %d (up to %.1f ps)" \
    [llength $order] [llength $mgmt_leaves] {*}$hops]
  puts $file [format "all chains: hops within a leaf %d, to an earlier leaf %d, to a later leaf %d (up to %.1f ps)" {*}$totals]
  close $file
  remove_loose_buffers $old_hops
  puts [format "scan: chains restitched in tree order, hops within a leaf %d, to an earlier leaf %d, to a later leaf %d" {*}[lrange $totals 0 2]]
}

# mean height of a run of leaves, weighted by their flops
proc run_height {run} {
  set sum 0.0
  set count 0
  foreach leaf $run {
    set n [llength [lindex $leaf 3]]
    set sum [expr {$sum + [lindex $leaf 2] * $n}]
    incr count $n
  }
  expr {$sum / $count}
}

proc add_hops {a b} {
  list [expr {[lindex $a 0] + [lindex $b 0]}] [expr {[lindex $a 1] + [lindex $b 1]}] \
    [expr {[lindex $a 2] + [lindex $b 2]}] [expr {max([lindex $a 3], [lindex $b 3])}]
}

proc flop_point_of_port {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [$box xCenter] [$box yCenter]
}
