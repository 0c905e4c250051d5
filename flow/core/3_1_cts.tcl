source [file join [file dirname [info script]] route_common.tcl]

read_corners $repair_corners
read_db $build/2_4_repair.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# clock wires are estimated on the layer that they are routed on, not at the platform's mean
set_wire_rc -clock -layer $clock_wire_layer

# the SRAM clock pins stay on the clock net, so the tree takes them as sinks beside the registers
hook cts
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer -max_sink_slew $clock_sink_slew
report_cts -out_file $build/reports/3_1_cts.cts.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# chains again on the built tree: whole leaves dealt out in bands from south to north as at
# placement, a leaf split only where a band is full, each chain in clock order (flow/scan_order.tcl)
source [file join [file dirname [info script]] .. scan_order.tcl]
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set size [expr {int(ceil([llength $flops] / double($scan_chains)))}]
set chain 0
set chain_leaves(0) {}
set filled 0
foreach leaf [lsort -real -index 2 [clock_leaves_of $flops]] {
  lassign $leaf arrival x y members
  set members [lsort -command {apply {{a b} {
    expr {[lindex [flop_point $a] 1] - [lindex [flop_point $b] 1]}
  }}} $members]
  while {[llength $members]} {
    if {$filled == $size} {
      incr chain
      set chain_leaves($chain) {}
      set filled 0
    }
    set take [expr {min($size - $filled, [llength $members])}]
    lappend chain_leaves($chain) [list $arrival $x $y [lrange $members 0 [expr {$take - 1}]]]
    set members [lrange $members $take end]
    incr filled $take
  }
}

# each chain's first net is found before any flop leaves its old chain
set old_hops [scan_hop_nets]
for {set index 0} {$index < $scan_chains} {incr index} {
  set entry($index) [chain_entry [[$block findBTerm "scan_in\[$index\]"] getNet]]
}
set fh [open $build/reports/3_1_cts.scan.txt w]
set chain_file [open $build/3_1_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set ports {}
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set box [[$block findBTerm $port] getBBox]
    lappend ports [list [$box xCenter] [$box yCenter]]
  }
  set order [chain_order $chain_leaves($index) {*}$ports $scan_skew_window]
  set net [thread_chain $order $entry($index)]
  set exit [chain_finish $block "scan_out\[$index\]" $net]
  set buffered [buffer_long_hops $order $scan_hop_limit]
  incr buffered [buffer_far_load [lindex $order end] $exit $scan_hop_limit]
  puts $fh [format "chain %d: %d flops in %d leaves, hops within a leaf %d, to an earlier leaf %d, to a later leaf %d (up to %.1f ps), %d long hops buffered" \
    $index [llength $order] [llength $chain_leaves($index)] {*}[hop_counts $order] $buffered]
  puts $chain_file "chain $index [llength $order] [join [lmap flop $order { $flop getName }] { }]"
}
close $chain_file
close $fh
remove_loose_buffers $old_hops
estimate_parasitics -placement

# earlier clock for the two store banks whose reads into find_record are the core's worst setup,
# taken one level up the tree in place of their own leaf buffer (about 17 ps). On the routed core
# bank0 read at -19.7 ps against +2.1 ps into its inputs (from u_match flops) and bank1 at -2.6 ps
# against +21.8 ps, with hold into either bank above 20 ps at the fast corner and from its reads
# above 200 ps. Both banks move together so the writes of one bank from the other's read keep
# their slack. Banks 2 and 3 stay: their reads pass, and for bank3 the next level up lies 47 um
# away and arrives later than its own leaf.
set early_sram_clocks {u_store.u_store_bank0.u_macro u_store.u_store_bank1.u_macro}
foreach name $early_sram_clocks {
  set clock_pin [[$block findInst $name] findITerm clk]
  set leaf_net [$clock_pin getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set upper_net [[$leaf_buffer findITerm A] getNet]
  if {[llength [$leaf_net getITerms]] != 2} {
    error "$name: leaf [$leaf_net getName] has other loads"
  }
  $clock_pin disconnect
  $clock_pin connect $upper_net
  odb::dbInst_destroy $leaf_buffer
  odb::dbNet_destroy $leaf_net
}
estimate_parasitics -placement

set fh [open $build/reports/3_1_cts.sram_clock.txt w]
foreach pin [get_pins -hierarchical *u_macro/clk] {
  puts $fh "[get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] [format %.1f [get_property $pin arrival_max_rise]]"
}
close $fh

save_stage 3_1_cts
