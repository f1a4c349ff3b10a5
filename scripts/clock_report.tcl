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

proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
    return [expr {$name eq "A" ? "pass" : "other"}]
  }
  if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
    return [expr {$name eq "CLK" ? "pass" : "other"}]
  }
  if {[regexp {__mux(2|2i|4)_[0-9]+$} $master]} {
    return [expr {[string match A* $name] ? "pass" : "other"}]
  }
  if {[regexp {__(df|sdf|edf|sedf)[a-z]*_[0-9]+$} $master] && $name eq "CLK"} {
    return sink
  }
  if {[string match sky130_sram_* $master] && [string match clk* $name]} {
    return sink
  }
  if {[regexp {__diode_} $master]} {
    return diode
  }
  return other
}

proc slew_of {pin} {
  get_property $pin slew_max
}

# Every leaf pin of the tree from the clock's source to the register and macro clock pins.
proc walk_tree {clock} {
  set source [lindex [get_property $clock sources] 0]
  set pending [list [get_nets [get_full_name $source]]]
  set ::tree_pins [list $source]
  set ::sinks {}
  set ::others {}
  array unset ::seen
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf]} {
        continue
      }
      set name [get_full_name $pin]
      if {[info exists ::seen($name)]} {
        continue
      }
      set ::seen($name) 1
      lappend ::tree_pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      switch [pin_kind $pin] {
        pass {
          foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
            set next [get_nets -of_objects $output]
            if {$next ne ""} {
              lappend pending $next
            }
          }
        }
        sink {
          lappend ::sinks $pin
        }
        diode {}
        default {
          lappend ::others $pin
        }
      }
    }
    $iterator finish
  }
}

proc group_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match sky130_sram_* [get_property $cell ref_name]]} {
    return srams
  }
  if {[regexp {^(u_quad[0-9]+)/} [get_full_name $pin] -> quad]} {
    return $quad
  }
  return top
}

set report [open $::env(REPORT) w]
puts $report "$mode $corner, slew limit [expr {$limit eq "" ? "none" : "$limit ns"}]"
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  walk_tree $clock

  # insertion delay at every sink, by level
  array unset latest
  array unset earliest
  array unset count
  set all_min ""
  set all_max ""
  foreach pin $sinks {
    set group [group_of $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    foreach {name value} [list $group $arrival all $arrival] {
      if {![info exists latest($name)] || $value > $latest($name)} {
        set latest($name) $value
      }
      if {![info exists earliest($name)] || $value < $earliest($name)} {
        set earliest($name) $value
      }
      incr count($name)
    }
  }
  if {![info exists count(all)]} {
    puts "CLOCK RESULT $mode $corner $clock_name sinks 0"
    continue
  }
  foreach group [lsort [array names count]] {
    set line [format "%-8s %-6s %-8s %-7s %6d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $mode $corner \
      $clock_name $group $count($group) $earliest($group) $latest($group) [expr {$latest($group) - $earliest($group)}]]
    puts $report $line
    puts "CLOCK GROUP $line"
  }

  # slew at every pin of the tree
  set worst_slew 0.0
  set worst_pin none
  set over {}
  foreach pin $tree_pins {
    set slew [slew_of $pin]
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
  foreach entry $over {
    puts $report "over the limit: $entry"
  }
  foreach pin $others {
    puts $report "clock reaches a data pin: [get_full_name $pin]"
  }
  puts "CLOCK RESULT $mode $corner $clock_name sinks $count(all) insertion_min [format %.3f $earliest(all)]\
    insertion_max [format %.3f $latest(all)] skew [format %.3f [expr {$latest(all) - $earliest(all)}]] pins [llength $tree_pins]\
    slew [format %.3f $worst_slew] limit [expr {$limit eq "" ? "none" : $limit}] over [llength $over]\
    data_pins [llength $others] worst $worst_pin"
}
with_output_to_variable text {
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_latency
}
puts $report $text
close $report
