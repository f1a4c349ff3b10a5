source scripts/flat_design.tcl
source scripts/clock_tree.tcl

# The other modes' constraints are read over the first, so that every clock of every mode is walked in
# this one session. Only the netlist is judged here, never the timing.
dict for {name file} $modes {
  if {$name ne $mode} {
    read_sdc $file
  }
}

set levels [concat top $quads]
set report [open $::env(REPORT) w]

proc named_delay {name} {
  regexp {^(clock_delay_|scan_fabric_delay)} [local_name $name]
}

proc output_loads {cell} {
  set loads {}
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set net [get_nets -of_objects $output]
    if {$net eq ""} {
      continue
    }
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_leaf] && [get_property $pin direction] eq "input" && [pin_kind $pin] ne "diode"} {
        lappend loads $pin
      }
    }
    $iterator finish
  }
  return $loads
}

# trees by clock and level
array set clock_tree_pins {}
array set stage_cells {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  walk_tree $clock
  array set clock_tree_pins [array get seen]

  array unset count
  array unset masters
  foreach {cell entry} [array get tree_cells] {
    lassign $entry master kind stage
    set level [level_of $cell]
    incr count($level,$kind)
    if {[is_stage $kind]} {
      set stage_cells($cell) $kind
      incr count($level,cells)
      incr masters($level,[regsub {^sky130_fd_sc_hd__} $master {}])
      if {[named_delay $cell]} {
        incr count($level,named_delay)
      }
    }
  }
  array unset depth
  foreach {pin entry} [array get sink_level] {
    lassign $entry total inside
    set level [level_of $pin]
    lappend depth($level,total) $total
    lappend depth($level,inside) $inside
  }
  foreach level $levels {
    if {![info exists depth($level,total)] && ![info exists count($level,cells)]} {
      continue
    }
    set figures [list sinks [expr {[info exists depth($level,total)] ? [llength $depth($level,total)] : 0}]]
    foreach kind {cells clkbuf clkinv clkdly buf inv dly named_delay gate mux} {
      lappend figures $kind [expr {[info exists count($level,$kind)] ? $count($level,$kind) : 0}]
    }
    foreach part {total inside} {
      set values [expr {[info exists depth($level,$part)] ? $depth($level,$part) : {}}]
      lappend figures levels_$part [join [lmap value [statistics $values] {
        expr {$value eq "none" ? $value : [format %.1f $value]}
      }] /]
    }
    puts "CLOCK TREE $clock_name $level $figures"
    if {$clock_name eq "core_clk" && $level eq "top"} {
      set core_stages [dict get $figures cells]
    }
    set line "$clock_name $level:"
    foreach key [lsort [array names masters $level,*]] {
      append line " [lindex [split $key ,] 1] $masters($key)"
    }
    puts $report $line
  }
}

# rule 1, clock cells on data nets
array unset found
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__clk*"] {
  set master [get_property $cell ref_name]
  if {![is_clock_cell [cell_kind $master]]} {
    continue
  }
  set name [get_full_name $cell]
  set level [level_of $name]
  set reason ""
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    if {![info exists clock_tree_pins([get_full_name $input])]} {
      set reason "driven from a data net"
    }
  }
  if {$reason eq ""} {
    foreach load [output_loads $cell] {
      if {[pin_kind $load] ni {pass sink}} {
        set reason "drives [get_full_name $load]"
        break
      }
    }
  }
  if {$reason ne ""} {
    incr found($level)
    incr found($level,[regsub {^sky130_fd_sc_hd__} $master {}])
    puts $report "rule 1: $name ($master) $reason"
  }
}
foreach level $levels {
  set detail {}
  foreach key [lsort [array names found $level,*]] {
    lappend detail "[lindex [split $key ,] 1] $found($key)"
  }
  puts "CLOCK RULE 1 $level [expr {[info exists found($level)] ? $found($level) : 0}] [join $detail {, }]"
}

# rule 2, stages of the core tree at the top, from the core_clk port down
if {[info exists core_stages]} {
  set below_mux none
  set roots {}
  foreach cell [get_cells -hierarchical u_core_clock_mux*] {
    if {[cell_kind [get_property $cell ref_name]] eq "mux"} {
      lappend roots $cell
    }
  }
  if {[llength $roots] == 1} {
    walk_nets [lmap output [get_pins -of_objects [lindex $roots 0] -filter "direction==output"] { get_nets -of_objects $output }]
    set below_mux 0
    foreach {cell entry} [array get tree_cells] {
      if {[level_of $cell] eq "top" && [is_stage [lindex $entry 1]]} {
        incr below_mux
      }
    }
  }
  puts "CLOCK RULE 2 top $core_stages, $below_mux below u_core_clock_mux"
} else {
  puts "no clock core_clk"
}

# rule 3, chains of fanout-one stages within a level, named delay cells aside
array unset single
foreach cell [array names stage_cells] {
  if {[named_delay $cell]} {
    continue
  }
  set loads [output_loads [get_cells $cell]]
  if {[llength $loads] == 1} {
    set single($cell) [get_full_name [get_cells -of_objects [lindex $loads 0]]]
  }
}
array unset next
array unset fed
array unset singles
foreach {cell load} [array get single] {
  incr singles([level_of $cell])
  if {[info exists single($load)] && [level_of $load] eq [level_of $cell]} {
    set next($cell) $load
    set fed($load) 1
  }
}
array unset chains
foreach cell [lsort [array names single]] {
  if {[info exists fed($cell)] || ![info exists next($cell)]} {
    continue
  }
  set chain [list $cell]
  while {[info exists next([lindex $chain end])]} {
    lappend chain $next([lindex $chain end])
  }
  set level [level_of $cell]
  lappend chains($level) [llength $chain]
  puts $report "rule 3: chain of [llength $chain]: [join [lmap name $chain { local_name $name }] { > }]"
}
foreach level $levels {
  set lengths [expr {[info exists chains($level)] ? $chains($level) : {}}]
  set longest [expr {[llength $lengths] ? [lindex [lsort -integer $lengths] end] : 0}]
  set single_count [expr {[info exists singles($level)] ? $singles($level) : 0}]
  puts "CLOCK RULE 3 $level [llength $lengths] longest $longest, $single_count fanout-one stages"
}

# rule 4, clkbuf_16 on the designed root, trunk and taps alone
array unset misplaced
foreach cell [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__clkbuf_16"] {
  set name [get_full_name $cell]
  if {![regexp {^clock_(root|trunk|tap)} [local_name $name]]} {
    incr misplaced([level_of $name])
    puts $report "rule 4: $name"
  }
}
foreach level $levels {
  puts "CLOCK RULE 4 $level [expr {[info exists misplaced($level)] ? $misplaced($level) : 0}]"
}

# rule 6, no data buffer, inverter or delay cell in a clock tree: the trees are built of clock cells, and
# data repair stays off their nets
array unset data_cells
foreach {cell kind} [array get stage_cells] {
  if {$kind in {buf inv dly}} {
    incr data_cells([level_of $cell])
    puts $report "rule 6: $cell ([get_property [get_cells $cell] ref_name])"
  }
}
foreach level $levels {
  puts "CLOCK RULE 6 $level [expr {[info exists data_cells($level)] ? $data_cells($level) : 0}]"
}
close $report
