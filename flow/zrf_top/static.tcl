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
