source [file join [file dirname [info script]] common.tcl]

read_stage 2_1_global_place

# scan flops and their places, for the chain order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fh [open $build/2_2_flops.txt w]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $fh "[$inst getName] [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]"
  }
}
close $fh
puts [exec $::env(PYTHON) [file dirname [info script]]/stitch.py --flops $build/2_2_flops.txt \
  --chains $scan_chains --max $scan_chain_max --out $build/2_2_chains.tcl]

set fh [open $build/2_2_chains.tcl]
set chains [split [string trim [read $fh]] \n]
close $fh

# the chain's end replaces the tie on scan_out
proc output_net {block port} {
  set term [$block findBTerm $port]
  set old [$term getNet]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  return $old
}

set index 0
foreach chain $chains {
  set term [$block findBTerm "scan_in\[$index\]"]
  set previous [$term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $term connect $previous
  }
  foreach name $chain {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [output_net $block "scan_out\[$index\]"]
  # drive the port from the last flop's output net through a buffer, so that the chain's last net stays as it is
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  set last [$block findInst [lindex $chain end]]
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $index, [llength $chain] flops, [lindex $chain 0] to [lindex $chain end]"
  incr index
}
global_connect

set fh [open $build/2_2_chains.txt w]
set index 0
foreach chain $chains {
  puts $fh "chain $index [llength $chain] [join $chain { }]"
  incr index
}
close $fh

save_stage 2_2_stitch
