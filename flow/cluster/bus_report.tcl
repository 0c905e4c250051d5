# worst setup slack, capture place and buffers on the worst path of each spine bus, by its capture registers
proc bus_report {file} {
  set buses {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend buses [list order$pair "g_station\\\[$pair\\\].u_station.ord_*"]
    lappend buses [list config$pair "g_station\\\[$pair\\\].u_station.cfg_*"]
    lappend buses [list credit$pair "g_station\\\[$pair\\\].u_station.credit_q*"]
    lappend buses [list merge$pair "g_pair\\\[$pair\\\].u_merge.link_*"]
    for {set hop 0} {$hop < 4} {incr hop} {
      lappend buses [list report$pair.hop$hop "g_pair\\\[$pair\\\].g_report_hop\\\[$hop\\\].u_hop.*"]
      lappend buses [list update$pair.hop$hop "g_pair\\\[$pair\\\].g_update_hop\\\[$hop\\\].u_hop.*"]
    }
  }
  lappend buses [list arbiter "u_arbiter.*"]
  lappend buses [list book_merge "u_book_merge.*"]
  lappend buses [list ingress "u_ingress.*"]
  lappend buses [list egress "u_egress.*"]

  set out [open $file w]
  puts $out [format "%-16s %6s %8s %8s %10s %8s" bus flops x_um y_um slack_ps buffers]
  foreach bus $buses {
    lassign $bus name pattern
    set cells [get_cells -quiet $pattern]
    set flops {}
    foreach cell $cells {
      if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} {
        lappend flops $cell
      }
    }
    if {![llength $flops]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach cell $flops {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} [get_full_name $cell]]]
      lassign [$inst getLocation] cx cy
      set x [expr {$x + $cx / 1000.0}]
      set y [expr {$y + $cy / 1000.0}]
    }
    set count [llength $flops]
    set pins [get_pins -quiet -of_objects $flops -filter "direction == input"]
    set path [find_timing_paths -path_delay max -to $pins -group_path_count 1]
    set slack NA
    set buffers 0
    if {[llength $path]} {
      set slack [format %.1f [get_property [lindex $path 0] slack]]
      foreach point [get_property [lindex $path 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          set master [get_property [get_cells -of_objects $pin] ref_name]
          if {[regexp {^(BUF|INV)} $master]} {
            incr buffers
          }
        }
      }
    }
    puts $out [format "%-16s %6d %8.1f %8.1f %10s %8d" $name $count [expr {$x / $count}] [expr {$y / $count}] $slack $buffers]
  }
  close $out
}
