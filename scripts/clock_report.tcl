# The SDC's slew limits are caught as it is read: a -clock_path limit, or one on the whole design.
set clock_slew_limit ""
set design_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set value ""
  set clock_path 0
  set data_path 0
  set objects {}
  foreach word $args {
    switch -- $word {
      -clock_path { set clock_path 1 }
      -data_path { set data_path 1 }
      -rise - -fall {}
      default {
        if {$value eq ""} {
          set value $word
        } else {
          lappend objects $word
        }
      }
    }
  }
  if {$clock_path} {
    if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} {
      set ::clock_slew_limit $value
    }
  } elseif {!$data_path && $objects eq [list [current_design]]} {
    if {$::design_slew_limit eq "" || $value < $::design_slew_limit} {
      set ::design_slew_limit $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

source scripts/flat_design.tcl

set limit $clock_slew_limit
if {$design_slew_limit ne "" && ($limit eq "" || $design_slew_limit < $limit)} {
  set limit $design_slew_limit
}

source scripts/clock_tree.tcl

# The clock pins (register, SRAM and clock gate) take a limit of their own at some corners.
set pin_limit [expr {[info exists ::env(PIN_LIMIT)] ? $::env(PIN_LIMIT) : ""}]

set report [open $::env(REPORT) w]
puts $report "$mode $corner, slew limit [expr {$limit eq "" ? "none" : "$limit ns"}],\
  clock pin limit [expr {$pin_limit eq "" ? "none" : "$pin_limit ns"}]"
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  walk_tree $clock

  # insertion delay at every sink, by level
  array unset arrivals
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set group [group_of $pin]
    lappend arrivals($group) $arrival
    if {[string match u_quad* $group]} {
      lappend arrivals(quads) $arrival
    }
    lappend arrivals(all) $arrival
  }
  if {![info exists arrivals(all)]} {
    puts "CLOCK RESULT $mode $corner $clock_name sinks 0"
    continue
  }
  foreach group [lsort [array names arrivals]] {
    lassign [statistics $arrivals($group)] earliest mean latest
    set line [format "%-8s %-7s %-8s %-7s %6d sinks, insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
      $mode $corner $clock_name $group [llength $arrivals($group)] $earliest $mean $latest [expr {$latest - $earliest}]]
    puts $report $line
    puts "CLOCK GROUP $line"
  }
  lassign [statistics $arrivals(all)] earliest mean latest

  # slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin none
  set over {}
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || abs($slew) > 1e6} {
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over "[get_full_name $pin] [format %.3f $slew]"
    }
  }

  # slew at the clock pins, worst by level
  array unset pin_worst
  set pin_over {}
  set unreported 0
  foreach pin [concat $sinks $gate_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || abs($slew) > 1e6} {
      incr unreported
      continue
    }
    set key "[level_of [get_full_name $pin]] [cell_kind [get_property [get_cells -of_objects $pin] ref_name]]"
    if {![info exists pin_worst($key)] || $slew > [lindex $pin_worst($key) 0]} {
      set pin_worst($key) [list $slew [get_full_name $pin]]
    }
    if {$pin_limit ne "" && $slew > $pin_limit} {
      lappend pin_over "[get_full_name $pin] [format %.3f $slew]"
    }
  }
  set pin_slews {}
  foreach key [lsort [array names pin_worst]] {
    lassign $key level kind
    lassign $pin_worst($key) slew name
    puts $report [format "%-8s %-7s %-8s %-7s worst clock pin slew %.3f ns (%s) at %s" $mode $corner $clock_name $level \
      $slew $kind $name]
    puts "CLOCK PINS $mode $corner $clock_name $level $kind [format %.3f $slew] $name"
    lappend pin_slews $slew
  }
  set pin_slew [lindex [lsort -real -decreasing $pin_slews] 0]

  foreach entry $over {
    puts $report "over the limit: $entry"
  }
  foreach entry $pin_over {
    puts $report "clock pin over its limit: $entry"
  }
  foreach pin $others {
    puts $report "clock reaches a data pin: [get_full_name $pin]"
  }
  puts "CLOCK RESULT $mode $corner $clock_name sinks [llength $arrivals(all)] insertion_min [format %.3f $earliest]\
    insertion_mean [format %.3f $mean] insertion_max [format %.3f $latest] skew [format %.3f [expr {$latest - $earliest}]]\
    pins [llength $tree_pins] slew [format %.3f $worst_slew] limit [expr {$limit eq "" ? "none" : $limit}] over [llength $over]\
    pin_slew [format %.3f $pin_slew] pin_limit [expr {$pin_limit eq "" ? "none" : $pin_limit}] pin_over [llength $pin_over]\
    unreported [expr {[llength $sinks] - [llength $arrivals(all)] + $unreported}] data_pins [llength $others] worst $worst_pin"
}
with_output_to_variable text {
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
}
puts $report $text
close $report
