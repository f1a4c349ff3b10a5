proc cell_kind {master} {
  switch -regexp -- $master {
    {__clkbuf_[0-9]+$} { return clkbuf }
    {__clkinv(lp)?_[0-9]+$} { return clkinv }
    {__clkdly[a-z0-9]*_[0-9]+$} { return clkdly }
    {__(buf|bufbuf)_[0-9]+$} { return buf }
    {__(inv|bufinv)_[0-9]+$} { return inv }
    {__(dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} { return dly }
    {__s?dlclkp_[0-9]+$} { return gate }
    {__mux(2|2i|4)_[0-9]+$} { return mux }
    {__(df|sdf|edf|sedf)[a-z]*_[0-9]+$} { return register }
    {^sky130_sram_} { return sram }
    {__diode_} { return diode }
  }
  return other
}

# buffers, inverters and delay cells, each a stage of the tree
proc is_stage {kind} {
  expr {$kind in {clkbuf clkinv clkdly buf inv dly}}
}

proc is_clock_cell {kind} {
  expr {$kind in {clkbuf clkinv clkdly}}
}

proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set kind [cell_kind [get_property $cell ref_name]]
  set name [get_property $pin lib_pin_name]
  if {[is_stage $kind]} {
    return [expr {$name eq "A" ? "pass" : "other"}]
  }
  switch $kind {
    gate { return [expr {$name eq "CLK" ? "pass" : "other"}] }
    mux { return [expr {[string match A* $name] ? "pass" : "other"}] }
    register { return [expr {$name eq "CLK" ? "sink" : "other"}] }
    sram { return [expr {[string match clk* $name] ? "sink" : "other"}] }
    diode { return diode }
  }
  return other
}

# the level that holds a cell or pin: the top, or the quad that it sits in
proc level_of {name} {
  if {[regexp {^(u_quad[0-9]+)/} $name -> quad]} {
    return $quad
  }
  return top
}

proc group_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[cell_kind [get_property $cell ref_name]] eq "sram"} {
    return srams
  }
  return [level_of [get_full_name $pin]]
}

proc local_name {name} {
  lindex [split $name /] end
}

# Every pin of the tree below the given nets, through stages, muxes and clock gates. Each stage cell and
# sink keeps the number of stages above it, from the start and within its own level.
proc walk_nets {nets} {
  set pending {}
  foreach net $nets {
    lappend pending [list $net 0 0 [level_of [get_full_name $net]]]
  }
  set ::tree_pins {}
  set ::sinks {}
  set ::gate_pins {}
  set ::others {}
  array unset ::seen
  array unset ::tree_cells
  array unset ::sink_level
  for {set index 0} {$index < [llength $pending]} {incr index} {
    lassign [lindex $pending $index] net level inside owner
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
      set pin_level [level_of $name]
      set pin_inside [expr {$pin_level eq $owner ? $inside : 0}]
      switch [pin_kind $pin] {
        pass {
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          set kind [cell_kind $master]
          set next $level
          set next_inside $pin_inside
          if {[is_stage $kind]} {
            incr next
            incr next_inside
          }
          if {$kind eq "gate"} {
            lappend ::gate_pins $pin
          }
          set ::tree_cells([get_full_name $cell]) [list $master $kind $next]
          foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set next_net [get_nets -of_objects $output]
            if {$next_net ne ""} {
              lappend pending [list $next_net $next $next_inside $pin_level]
            }
          }
        }
        sink {
          lappend ::sinks $pin
          set ::sink_level($name) [list $level $pin_inside]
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

proc walk_tree {clock} {
  set source [lindex [get_property $clock sources] 0]
  walk_nets [list [get_nets [get_full_name $source]]]
  set ::tree_pins [linsert $::tree_pins 0 $source]
}

proc statistics {values} {
  if {[llength $values] == 0} {
    return {none none none}
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}
