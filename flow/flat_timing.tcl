set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "time"}]
set out $::env(FLAT_OUT)
file mkdir $out

proc fail {reason} {
  puts "FAIL flat timing: $reason"
  exit 1
}

proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
}

proc format_slack {value} {
  if {$value eq "none"} {
    return none
  }
  format %.1f $value
}

# estimated wires of the placed cluster, for use until the routed one exists
if {$step eq "estimate"} {
  set platform $::env(PLATFORM_DIR)
  need_files [list $::env(FLAT_PLACED_DB) {*}$::env(FLAT_LIBS)]
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLAT_PLACED_DB)
  source $platform/setRC.tcl
  # the platform gives M8 and M9 no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  need_files [list $::env(FLAT_ESTIMATE_SPEF)]
  exit 0
}

# summary of all corners and modes
if {$step eq "summary"} {
  set sessions {}
  foreach mode {func shift} {
    foreach corner {slow fast typical} {
      lappend sessions ${corner}_$mode
    }
  }
  need_files [lmap session $sessions {string cat $out/$session.txt}]

  set worst [dict create]
  set estimated 0
  set report [open $out/report.txt w]
  foreach session $sessions {
    set file [open $out/$session.txt]
    set complete 0
    while {[gets $file line] >= 0} {
      lassign $line key value
      if {$key eq "seconds"} {
        set complete 1
      }
      if {$key eq "estimated" && $value} {
        set estimated 1
      }
      if {$value eq "none"} {
        continue
      }
      if {[string match spread.* $key]} {
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
        continue
      }
      if {![string match slack.* $key]} {
        continue
      }
      if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    close $file
    if {!$complete} {
      fail "the results of $session end early"
    }
    set file [open $out/$session.section]
    puts $report [read $file]
    close $file
  }
  close $report

  set summary [open $out/summary.txt w]
  if {$estimated} {
    puts $summary "NOTE the cluster is placed, not routed: its wires are estimated, so every figure is an estimate"
  }
  puts $summary "NOTE worst over the corners slow, fast and typical and the modes func and shift"
  set names {
    slack.all.max flat_setup_slack_ps
    slack.all.min flat_hold_slack_ps
    slack.top_to_top.max flat_top_to_top_setup_slack_ps
    slack.top_to_top.min flat_top_to_top_hold_slack_ps
    slack.top_to_core.max flat_top_to_core_setup_slack_ps
    slack.top_to_core.min flat_top_to_core_hold_slack_ps
    slack.core_to_top.max flat_core_to_top_setup_slack_ps
    slack.core_to_top.min flat_core_to_top_hold_slack_ps
    slack.core_internal.max flat_core_internal_setup_slack_ps
    slack.core_internal.min flat_core_internal_hold_slack_ps
    spread.core_internal.max flat_core_internal_setup_copy_spread_ps
    spread.core_internal.min flat_core_internal_hold_copy_spread_ps
  }
  foreach bus {order report update config reset} {
    foreach side {max min} {
      lappend names slack.$bus.$side flat_${bus}_[dict get {max setup min hold} $side]_slack_ps
    }
  }
  foreach {key name} $names {
    set value none
    if {[dict exists $worst $key]} {
      set value [format %.1f [dict get $worst $key]]
    }
    puts $summary "FIGURE $name $value"
  }
  close $summary
  exit 0
}

# one corner and one mode a session, because a second corner loaded in the same session mixes the clock latencies
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session ${corner}_$mode
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED)}]
set started [clock seconds]
set cluster_netlist $::env(FLAT_CLUSTER_NETLIST)
set cluster_spef $::env(FLAT_CLUSTER_SPEF)
set core_netlist $::env(FLAT_CORE_NETLIST)
set core_spef $::env(FLAT_CORE_SPEF)
set sdc $::env(FLAT_SDC)
need_files [list $cluster_netlist $cluster_spef $core_netlist $core_spef $sdc $::env(FLAT_CORE_SDC) {*}$::env(FLAT_LEFS) {*}$::env(FLAT_LIBS)]
file delete $out/$session.txt $out/$session.section

# libraries
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels, linked with the hierarchy kept, so that each core copy takes its own parasitics
read_verilog $core_netlist
read_verilog $cluster_netlist
link_design -hier mce_cluster
set cores {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  if {[string match mce_core* [get_property $cell ref_name]]} {
    lappend cores [get_full_name $cell]
  }
}
if {[llength $cores] != $::env(FLAT_CORE_COUNT)} {
  fail "found [llength $cores] core instances, expected $::env(FLAT_CORE_COUNT)"
}
set cores [lsort -dictionary $cores]

# parasitics
read_spef $cluster_spef
foreach core $cores {
  read_spef -path $core $core_spef
}
# a driver whose net has no load needs no wire (unused carry and SRAM outputs), so only loaded ones count
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_all]} {
  fail "no count of unannotated drivers"
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated {}
set listing none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * unannotated*" $name]} {
    set listing [expr {[string match "*partially*" $name] ? "partial" : "none"}]
    continue
  }
  if {$name eq "" || $listing eq "partial"} {
    continue
  }
  set pattern $name
  if {[string first "\\\[" $name] < 0} {
    set pattern [string map {[ \\[ ] \\]} $name]
  }
  set pin [get_pins -quiet $pattern]
  if {![llength $pin]} {
    set pin [get_ports -quiet $pattern]
  }
  if {![llength $pin]} {
    lappend unannotated $name
    continue
  }
  # tie cells drive constants, which carry no timing
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [string match TIE* [get_property $cell ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    lappend unannotated $name
  }
}
set unannotated_list [open $out/${session}_unannotated.txt w]
puts $unannotated_list [join $unannotated \n]
close $unannotated_list
if {[llength $unannotated] > $::env(FLAT_MAX_UNANNOTATED)} {
  fail "[llength $unannotated] loaded drivers have no parasitics (limit $::env(FLAT_MAX_UNANNOTATED)), listed in ${session}_unannotated.txt"
}
set unannotated [llength $unannotated]

proc core_of {name} {
  foreach core $::cores {
    if {[string first $core/ $name] == 0} {
      return $core
    }
  }
  return ""
}
proc in_core {name} {
  expr {[core_of $name] ne ""}
}

# constraints of the cluster alone: the cores' own do not apply, and the clock runs on through each core's tree
# the placed cluster has no clock tree yet, so its estimate is timed with ideal clocks throughout
set ::clock_tree_built [expr {!$estimated}]
set ::scan_free 0
# the port budgets take their reference from the top's registers only, as sign-off does with the core's timing view
rename all_registers flat_all_registers
proc all_registers {args} {
  set found [flat_all_registers {*}$args]
  if {"-edge_triggered" ni $args} {
    return $found
  }
  set kept {}
  foreach object $found {
    if {![in_core [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}
read_sdc $sdc
rename all_registers {}
rename flat_all_registers all_registers

# the SRAMs have a typical view only, so their cells keep the wider derate of the core's constraints
set core_sdc [open $::env(FLAT_CORE_SDC)]
set derates 0
foreach line [split [read $core_sdc] \n] {
  if {[string match "set_timing_derate * \\\[get_lib_cells *" $line]} {
    eval $line
    incr derates
  }
}
close $core_sdc
if {!$derates} {
  fail "no derate of the SRAM cells in $::env(FLAT_CORE_SDC)"
}
if {!$estimated} {
  set_propagated_clock [all_clocks]
}

# timer settings of the router
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
  source $::env(ROUTER_HOOKS)
  if {[info commands hook_flat_timing] ne ""} {
    hook_flat_timing
  }
}

# path classes
set core_registers {}
set top_registers {}
foreach cell [all_registers -cells] {
  if {[in_core [get_full_name $cell]]} {
    lappend core_registers $cell
  } else {
    lappend top_registers $cell
  }
}
set top_starts [concat $top_registers [all_inputs]]
set top_ends [concat $top_registers [all_outputs]]
group_path -name core_internal -from $core_registers -to $core_registers
group_path -name top_to_core -from $top_starts -to $core_registers
group_path -name core_to_top -from $core_registers -to $top_ends
group_path -name top_to_top -from $top_starts -to $top_ends

proc worst_path {side args} {
  set worst none
  set worst_path {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  list $worst $worst_path
}

set results [open $out/$session.txt w]
set section [open $out/$session.section w]
puts $results "estimated $estimated"
puts $results "cores [llength $cores]"
puts $results "cells [llength [get_cells -hierarchical *]]"
puts $results "unannotated $unannotated"
puts $results "unannotated_unloaded [expr {$unannotated_all - $unannotated}]"
puts $results "partially_unannotated $partial"

set title "Corner $corner, mode $mode"
puts $section $title
puts $section [string repeat = [string length $title]]
if {$estimated} {
  puts $section "The cluster is placed, not routed: its parasitics are estimated from the placement and every clock is ideal, so these are estimates."
}
puts $section "Cluster [file tail $cluster_netlist] with [file tail $cluster_spef], cores [file tail $core_netlist] with [file tail $core_spef], constraints [file tail $sdc]."
puts $section "[llength $cores] cores, [llength [get_cells -hierarchical *]] cells, $unannotated loaded drivers without parasitics ([expr {$unannotated_all - $unannotated}] more drive no load), $partial in part."
puts $section ""
puts $section [format "%-22s %10s %10s" class setup_ps hold_ps]

# overall and by class
set classes {all {} top_to_top {-path_group top_to_top} top_to_core {-path_group top_to_core}
  core_to_top {-path_group core_to_top} core_internal {-path_group core_internal}}
set boundary_paths {}
set core_paths {}
foreach {class options} $classes {
  set row {}
  foreach side {max min} {
    lassign [worst_path $side {*}$options] slack path
    puts $results "slack.$class.$side [format_slack $slack]"
    lappend row [format_slack $slack]
    if {$class in {top_to_core core_to_top} && $path ne ""} {
      lappend boundary_paths $class $side $options
    }
    if {$class eq "core_internal" && $path ne ""} {
      lappend core_paths $side $path
    }
  }
  puts $section [format "%-22s %10s %10s" $class {*}$row]
}

# the worst path inside a core, timed in every copy: the copies share netlist and parasitics, and
# both ends take the clock from the same core pin, so they should read alike
proc inside {name} {
  string range $name [string length [core_of $name]/] end
}
puts $section ""
puts $section [format "%-6s %10s %10s %10s   %s" side worst best spread "path, in each copy"]
set copy_spread 0
foreach {side path} $core_paths {
  set start [inside [get_full_name [get_property $path startpoint]]]
  set end [inside [get_full_name [get_property $path endpoint]]]
  set slacks {}
  foreach copy $cores {
    set from [get_pins [string map {[ \\[ ] \\]} $copy/$start]]
    set to [get_pins [string map {[ \\[ ] \\]} $copy/$end]]
    set copy_path [find_timing_paths -path_delay $side -from $from -to $to]
    if {![llength $copy_path]} {
      fail "no $side path from $start to $end in $copy"
    }
    lappend slacks [get_property $copy_path slack]
  }
  set slacks [lsort -real $slacks]
  set spread [expr {[lindex $slacks end] - [lindex $slacks 0]}]
  set copy_spread [expr {max($copy_spread, $spread)}]
  puts $results "spread.core_internal.$side [format_slack $spread]"
  puts $section [format "%-6s %10s %10s %10s   %s" [dict get {max setup min hold} $side] \
    [format_slack [lindex $slacks 0]] [format_slack [lindex $slacks end]] [format_slack $spread] "$start to $end"]
}

# by bus: the cores' ports of each pair and the top's registers of that bus
proc bus_pins {cores ports} {
  set pins {}
  foreach core $cores {
    foreach port $ports {
      lappend pins {*}[get_pins -quiet $core/$port]
    }
  }
  return $pins
}
proc bus_cells {patterns} {
  set cells {}
  foreach cell [get_cells -quiet $patterns] {
    if {[get_property $cell is_sequential]} {
      lappend cells $cell
    }
  }
  return $cells
}
set buses {
  order {ord_valid ord_data* ord_credit} {g_station\[@\].u_station.ord_* g_station\[@\].u_station.credit_q*}
  report {rpt_valid rpt_data* rpt_credit} {g_pair\[@\].g_report_hop\[*\].u_hop.* g_pair\[@\].u_merge.link_rpt_* g_pair\[@\].u_merge.rpt_*}
  update {upd_valid upd_data* upd_credit} {g_pair\[@\].g_update_hop\[*\].u_hop.* g_pair\[@\].u_merge.link_upd_* g_pair\[@\].u_merge.upd_*}
  config {cfg_*} {g_station\[@\].u_station.cfg_*}
  reset {rst_n} {g_station\[@\].u_station.rst_n*}
}
puts $section ""
puts $section [format "%-10s %4s %10s %10s %10s %10s" bus pair setup_ps hold_ps top_setup top_hold]
puts $section [format "%-10s %4s %10s %10s %10s %10s" "" "" "(ports)" "(ports)" "(stations)" "(stations)"]
set pair_count [expr {[llength $cores] / 2}]
foreach {bus ports patterns} $buses {
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    set pair_cores [lsearch -all -inline -regexp $cores "u_core([expr {2 * $pair}]|[expr {2 * $pair + 1}])\$"]
    set through [bus_pins $pair_cores $ports]
    set stations [bus_cells [string map [list @ $pair] $patterns]]
    if {![llength $through]} {
      fail "no ports of bus $bus at pair $pair"
    }
    set row {}
    foreach side {max min} {
      lassign [worst_path $side -through $through] port_slack
      # the spine's own registers of this bus, both into them and out of them
      set station_slack none
      if {[llength $stations]} {
        lassign [worst_path $side -to $stations] into
        lassign [worst_path $side -from $stations] from
        set station_slack [lindex [lsort -real [lsearch -all -inline -not [list $into $from] none]] 0]
        if {$station_slack eq ""} {
          set station_slack none
        }
      }
      set slack $port_slack
      if {$slack eq "none" || ($station_slack ne "none" && $station_slack < $slack)} {
        set slack $station_slack
      }
      puts $results "slack.$bus.$side [format_slack $slack]"
      puts $results "slack.$bus$pair.$side [format_slack $slack]"
      puts $results "slack.$bus$pair.ports.$side [format_slack $port_slack]"
      puts $results "slack.$bus$pair.stations.$side [format_slack $station_slack]"
      lappend row [format_slack $port_slack] [format_slack $station_slack]
    }
    lassign $row setup_ports setup_stations hold_ports hold_stations
    puts $section [format "%-10s %4d %10s %10s %10s %10s" $bus $pair $setup_ports $hold_ports $setup_stations $hold_stations]
  }
}

# worst paths across the boundary
puts $section ""
foreach {class side options} $boundary_paths {
  puts $section "Worst [dict get {max setup min hold} $side] path, $class"
  puts $section ""
  with_output_to_variable text {report_checks -path_delay $side {*}$options -group_path_count 1 -fields {slew cap fanout} -digits 1}
  puts $section $text
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/${session}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/${session}_hold.rpt

set seconds [expr {[clock seconds] - $started}]
puts $results "seconds $seconds"
puts $section "Timed in $seconds s."
puts $section ""
close $results
close $section

if {$copy_spread > $::env(FLAT_MAX_COPY_SPREAD)} {
  fail "the worst path inside a core differs by [format_slack $copy_spread] ps between the copies (limit $::env(FLAT_MAX_COPY_SPREAD))"
}
