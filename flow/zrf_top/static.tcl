# Static test inputs are held by case analysis in every mode, so repair would
# never see their slews. Their nets get an electrical repair of their own with
# the case lifted for that pass alone, and set again before timing repair.
# The pass repairs every other net as well, and keeps a slew margin for the
# routes still to come and for sign-off's extraction, which gave a net across
# the channel between two quads 55% more capacitance than the flow's (0.237
# against 0.153 pF) and 53% more slew.
# The nets that clock cells and gates drive are the tree's, and are left to
# the clock repair: a gate's output, which synthesis leaves unmarked, took a
# data buffer from this pass in the third release 1.2 run.
proc repair_static_inputs {} {
  foreach {port value} $::flow(static_inputs) {
    unset_case_analysis [get_ports $port]
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] && [clock_cell_driven $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin $::flow(static_slew_margin)
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach {port value} $::flow(static_inputs) {
    set_case_analysis $value [get_ports $port]
  }
}

# Data nets with pins over the slew limit less a margin, on the static nets
# too. The repair aims lower still, and these are the nets that it left over,
# mostly long detours. Clock nets are the tree's.
proc static_slew_violations {} {
  llength [slew_violator_nets]
}

proc slew_violator_nets {} {
  foreach {port value} $::flow(static_inputs) {
    unset_case_analysis [get_ports $port]
  }
  set_max_transition $::flow(eco_slew_limit) [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set_max_transition $::flow(slew_limit) [current_design]
  foreach {port value} $::flow(static_inputs) {
    set_case_analysis $value [get_ports $port]
  }
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin ne ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] ne "CLOCK"} {
          lappend nets $net
        }
      }
    }
  }
  lsort -unique $nets
}

# The flow's constraints are those of the functional mode. Other modes join as
# scenes of their own for hold repair, each at the corners that its entry in
# flow(hold_modes) names. A scene keeps the parasitics that it was made with,
# so each extraction gets scenes of its own, named after the extraction.
proc read_hold_modes {prefix} {
  set extraction [lindex [split [file tail $prefix] _] end]
  foreach {mode corners} $::flow(hold_modes) {
    set_mode $mode
    foreach corner $corners {
      set scene ${mode}_${corner}_$extraction
      read_spef -name $scene ${prefix}_$corner.spef
      define_scene $scene -mode $mode -liberty $::flow(liberty,$corner) -spef $scene
    }
    read_sdc -mode $mode [dict get $::flow(modes) $mode]
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# The collar muxes are under dont_touch, so the split of the tie cells leaves
# the one tie-high of their chip select inputs driving all nine collars, and
# repair then buffers it die-wide, over the slew limit at its far end. Each
# collar input gets a tie cell of its own, with the mux's dont_touch lifted for
# the split alone. Buffers that repair put behind a tie cell are taken out.
proc split_tie_nets {} {
  set block [ord::get_db_block]
  set buffers {}
  set held {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal]} {
          continue
        }
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$cell getMaster] getName]]} {
          lappend buffers [$cell getName]
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[$cell isDoNotTouch] && [lsearch -exact $held $cell] < 0} {
          lappend held $cell
        }
      }
    }
  }
  puts "split_tie_nets: [llength $buffers] buffers behind tie cells, [llength $held] loads under dont_touch"
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  foreach cell $held {
    $cell setDoNotTouch 0
  }
  repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
  repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
  foreach cell $held {
    $cell setDoNotTouch 1
  }
}

# the register nearest a net in its fanout, through a few gates at most
proc first_register {net {depth 6}} {
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          return $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Each release bit's tie cell and gate stand beside the read data register
# that the gate feeds, so that a change of the ID in metal stays local. They
# are found by name, and both are kept cells.
proc place_release_bits {} {
  set block [ord::get_db_block]
  set count 0
  foreach gate [$block getInsts] {
    if {![string match "u_regs.g_release*.u_bit.u_gate" [$gate getName]]} {
      continue
    }
    set tie [$block findInst [string map {.u_gate .u_tie} [$gate getName]]]
    set register [first_register [[$gate findITerm X] getNet]]
    if {$tie eq "NULL" || $register eq ""} {
      error "place_release_bits: [$gate getName] has no tie cell or no register"
    }
    lassign [$register getLocation] x y
    foreach cell [list $gate $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
    }
    incr count
  }
  if {$count != $::flow(release_bits)} {
    error "place_release_bits: $count release bits, wanted $::flow(release_bits)"
  }
  puts "place_release_bits: $count tie cells and gates beside their read data registers"
}
