open_stage eco
source flow/zrf_top/static.tcl
read_sdc -mode func $flow(sdc)
foreach port $flow(free_inputs) {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
lassign [split $flow(signal_layers) -] bottom top
extract_corners $flow(dir)/07_eco_routed
read_hold_modes $flow(dir)/07_eco_routed
puts "ECO: routed [slack_summary], [llength [slew_violator_nets]] data nets over the slew limit"

# Rounds of repair on the extracted parasitics, each of which routes the
# changed nets again. Another round follows only while data nets stay over the
# slew limit or clock drivers over their bound that a round can still change,
# or setup is missed. A driver of one pin at the top of its ladder can't change,
# and a net from one such delay cell (clock_delay_8, 476 um to its branch) kept
# a release 1.2 trial at 0.432 ns for its last four rounds.
# - From the second round on, the data nets that the last round left over the
#   limit are routed again within a bound on their length before any repair,
#   since a detour is what leaves them over, and the slew repair would buffer
#   the detour once more: buffers put into a detour across a quad channel
#   round after round strung eleven buffers on one path and took it from
#   +0.17 to -1.4 ns (release 1.2 trials).
# - Clock drivers whose registers' clock pins come over the bound take the
#   next larger clock buffer, or share their pins with a second one.
# - The slew repair covers the static nets too. Timing is repaired after it,
#   since the slew repair's buffers, put in last, took up to 0.4 ns of setup
#   slack that the round's timing repair had won (release 1.2 trials).
# Clock drivers over their bound that the next round can change: one with a
# larger size on its ladder, or one at the top that has two pins or more to
# share with a copy.
proc changeable_clock_drivers {} {
  set count 0
  foreach entry [clock_slew_drivers] {
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    set sizes {}
    foreach ladder $::flow(eco_clock_ladders) {
      if {[lsearch -exact $ladder $master] >= 0} {
        set sizes $ladder
      }
    }
    set at [lsearch -exact $sizes $master]
    if {$at < 0} {
      continue
    }
    set pins 0
    foreach iterm [[clock_output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        incr pins
      }
    }
    if {$at < [llength $sizes] - 1 || $pins >= 2} {
      incr count
    }
  }
  return $count
}

# A data net over the limit that no round can change: its driver is a macro's
# pin or a port, which no repair resizes, its one load (antenna diodes aside)
# is the cell that takes its slew, and the round before left it over the limit
# with these same pins. Only where the cells stand would change its slew, and
# a round moves none. The fifth release 1.2 run had one such net, from quad
# 1's res_data[36] to the buffer that the slew repair put 55 um south of the
# pin (the rows next to that edge were full), at 0.43 ns against the 0.42 ns
# bound from the third round on; while it counted, the repair ran all ten
# rounds, each one routing again, and each new round's repair put one to
# three other nets over the limit that the next round cleared.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc fixed_slew_net {net last} {
  if {![dict exists $last [$net getName]] || [dict get $last [$net getName]] ne [net_pins $net]} {
    return 0
  }
  set fixed_driver [expr {[llength [$net getBTerms]] > 0}]
  set loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {[$master isBlock]} {
        set fixed_driver 1
      }
    } elseif {[$master getName] ne $::flow(diode_cell)} {
      incr loads
    }
  }
  expr {$fixed_driver && $loads == 1}
}

set last_over {}
for {set round 1} {$round <= $flow(eco_rounds)} {incr round} {
  global_route -start_incremental
  if {$round > 1} {
    keep_short [slew_violator_nets] $flow(eco_route_stretch)
  }
  repair_clock_slews
  repair_data_slews
  repair_timing -setup -setup_margin $flow(eco_setup_margin)
  repair_timing -hold -hold_margin $flow(hold_margin)
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $flow(reports)/07_eco_drc.rpt -verbose 1 {*}[flow_hook detail_route]
  extract_corners $flow(dir)/07_eco_repaired
  set nets [slew_violator_nets]
  set over 0
  set now_over {}
  foreach net $nets {
    if {[fixed_slew_net $net $last_over]} {
      puts "ECO: [$net getName] stays over the slew limit with the pins that it had after the last round,\
        [join [net_pins $net] {, }]: its driver is a macro's pin or a port and it has one load, so no round changes it"
    } else {
      incr over
    }
    dict set now_over [$net getName] [net_pins $net]
  }
  set last_over $now_over
  set clock_over [llength [clock_slew_drivers]]
  set setup [expr {min(0.0, [sta::worst_slack_scene [lindex [sta::scenes] 0] max])}]
  puts "ECO: round $round, $over data nets over the slew limit that a round can change ([llength $nets] in all), $clock_over clock drivers over the clock pin bound, [slack_summary]"
  if {$over == 0 && [changeable_clock_drivers] == 0 && $setup >= 0.0} {
    break
  }
}

# The antenna repair after global routing may guard a gate input by a load
# gate: a buffer whose output drives nothing. On a clock net that is a data
# cell in the tree, which the clock report fails (rule 6), so there it gives
# way to a diode at its place, which guards the same input, and the net is
# routed again. This comes after the rounds, whose routes it leaves as they
# are.
proc clock_load_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      continue
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set out [[lindex $outputs 0] getNet]
    if {$out ne "NULL"} {
      set loads [llength [$out getBTerms]]
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
    }
    lappend found $inst
  }
  return $found
}

set load_gates [clock_load_gates]
if {[llength $load_gates] > 0} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach inst $load_gates {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out [$iterm getNet]
        $iterm disconnect
        if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
          odb::dbNet_destroy $out
        }
      }
    }
    $input disconnect
    odb::dbInst_destroy $inst
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $flow(diode_cell)] ${name}_diode]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    foreach iterm [$diode getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [$net getName] takes a diode in place of a load gate"
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $flow(reports)/07_eco_drc.rpt -verbose 1 {*}[flow_hook detail_route]
  extract_corners $flow(dir)/07_eco_repaired
  puts "ECO: after the diodes, [llength [slew_violator_nets]] data nets over the slew limit, [llength [clock_slew_drivers]] clock drivers over the clock pin bound, [slack_summary]"
}
read_hold_modes $flow(dir)/07_eco_repaired

check_antennas -report_file $flow(reports)/07_eco_antennas.rpt

save_stage eco
report_stage eco
