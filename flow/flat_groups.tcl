source [file dirname [info script]]/flat_timing.tcl

# mean clock arrival at each core's registers and at the top's, the references of the port budgets
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set name [get_full_name $pin]
  set owner cluster
  foreach core $cores {
    if {[string first $core/ $name] == 0} {
      set owner $core
      break
    }
  }
  set clocks [get_property $pin clocks]
  if {$owner eq "cluster" && ![llength [lsearch -all -inline [lmap clock $clocks {get_full_name $clock}] clk]]} {
    continue
  }
  dict lappend arrivals $owner [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc reference {owner} {
  set late 0.0
  set early 0.0
  foreach pair [dict get $::arrivals $owner] {
    set late [expr {$late + [lindex $pair 0]}]
    set early [expr {$early + [lindex $pair 1]}]
  }
  set count [llength [dict get $::arrivals $owner]]
  list [format %.1f [expr {$late / $count}]] [format %.1f [expr {$early / $count}]]
}

proc value {pin property} {
  set found [get_property $pin $property]
  if {![string is double -strict $found]} {
    return none
  }
  format %.1f $found
}

# every core port at its leaf pin inside the core: the loads of an input, the driver of an output
set properties {arrival_max_rise arrival_max_fall slack_max_rise slack_max_fall
  arrival_min_rise arrival_min_fall slack_min_rise slack_min_fall}
set groups [open $out/${session}_groups.txt w]
puts $groups [join [list core port direction pin ref_max ref_min {*}$properties] \t]
foreach core $cores {
  lassign [reference $core] ref_max ref_min

  foreach port [get_pins $core/*] {
    set direction [get_property $port direction]
    set port_name [string range [get_full_name $port] [string length $core/] end]
    if {$port_name eq "clk"} {
      continue
    }
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $core/$port_name]]
    if {![llength $net]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"] {
      set name [get_full_name $pin]
      if {[string first $core/ $name] != 0} {
        continue
      }
      set row [list $core $port_name $direction $name $ref_max $ref_min]
      foreach property $properties {
        lappend row [value $pin $property]
      }
      puts $groups [join $row \t]
    }
  }
}

# the cluster's own ports, against the mean clock arrival at the top's registers of clk
lassign [reference cluster] ref_max ref_min
foreach port [get_ports *] {
  set name [get_full_name $port]
  set row [list cluster $name [get_property $port direction] $name $ref_max $ref_min]
  foreach property $properties {
    lappend row [value $port $property]
  }
  puts $groups [join $row \t]
}
close $groups
puts "groups written for $session"
