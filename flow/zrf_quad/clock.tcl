open_stage cts
read_constraints
set_wire_estimates
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {[$box xCenter] / double($::unit)}] [expr {[$box yCenter] / double($::unit)}] $iterm
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Splits points {x y item} into groups of at most limit points, each cut across the wider side into parts
# of near-equal count. A group also keeps its half perimeter, with weight microns for each point, within
# span: for a leaf that sum stands for its load, which sets the slew.
proc clusters {points limit {span 1e9} {weight 0.0}} {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$count == 1 || ($parts <= 1 && $width + $height + $weight * $count <= $span)} {
    return [list $points]
  }
  set parts [expr {max(2, $parts)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $weight] \
    [clusters [lrange $sorted $cut end] $limit $span $weight]
}

# the smaller leaf buffer where the leaf's load allows it
proc leaf_buffer {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set load [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys] + $::flow(clock_sink_load) * [llength $points]}]
  expr {$load <= $::flow(clock_small_leaf_load) ? $::flow(clock_small_leaf_buffer) : $::flow(clock_leaf_buffer)}
}

proc place_at {inst point} {
  set master [$inst getMaster]
  set x [expr {round([lindex $point 0] * $::unit - [$master getWidth] / 2.0)}]
  set y [expr {round([lindex $point 1] * $::unit - [$master getHeight] / 2.0)}]
  set x [expr {max([$::core xMin], min([$::core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A new instance of master at the centre of the pins, driven from input_net, with the pins moved to its output.
proc drive_pins {master name input output input_net pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [clock_net ${name}_net]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm $input] connect $input_net
  [$inst findITerm $output] connect $net
  place_at $inst [centre [lmap iterm $pins { pin_point $iterm }]]
  return $inst
}

# sinks: the clock gates apart from the registers
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match $flow(clock_gate_cells) [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free [pin_point $iterm]
  }
}

with_clock_cells {
  # Each gate is copied so that every copy drives a few leaves over its own part of the registers. The
  # copies share the gate's enable and test enable, and the first part keeps the gate itself.
  set tap_loads {}
  set leaf_count 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} continue
      pin_point $iterm
    }]
    set leaves {}
    foreach part [clusters $sinks $flow(clock_leaf_sinks) $flow(clock_leaf_load) $flow(clock_sink_load)] {
      set leaf [drive_pins [leaf_buffer $part] clock_leaf_$leaf_count A X $gated [lmap point $part { lindex $point 2 }]]
      lappend leaves [pin_point [$leaf findITerm A]]
      incr leaf_count
    }
    set copy 0
    foreach part [clusters $leaves $flow(clock_gate_leaves) $flow(clock_gate_span)] {
      if {$copy == 0} {
        set driver $gate
      } else {
        set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copy"]
        set part_net [clock_net "[$gated getName]_copy_$copy"]
        foreach pin {CLK GATE SCE} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$driver findITerm GCLK] connect $part_net
        foreach point $part {
          [lindex $point 2] disconnect
          [lindex $point 2] connect $part_net
        }
      }
      place_at $driver [centre $part]
      lappend tap_loads [pin_point [$driver findITerm CLK]]
      incr copy
    }
  }

  # Registers without a gate, clustered by location over the whole core: a delay cell in place of the gate
  # keeps them level with the gated ones.
  set delay_count 0
  set leaves {}
  foreach part [clusters $free $flow(clock_leaf_sinks) $flow(clock_leaf_load) $flow(clock_sink_load)] {
    set leaf [drive_pins [leaf_buffer $part] clock_leaf_$leaf_count A X $clock_net [lmap point $part { lindex $point 2 }]]
    lappend leaves [pin_point [$leaf findITerm A]]
    incr leaf_count
  }
  foreach part [clusters $leaves $flow(clock_gate_leaves) $flow(clock_gate_span)] {
    set delay [drive_pins $flow(clock_delay_cell) clock_delay_$delay_count A X $clock_net [lmap point $part { lindex $point 2 }]]
    lappend tap_loads [pin_point [$delay findITerm A]]
    incr delay_count
  }

  # Taps by location over the gates and delay cells of every register group: the groups interleave across
  # the core, and taps of a group each laid as many overlapping nets over the same area.
  set index 0
  foreach part [clusters $tap_loads $flow(clock_tap_loads) $flow(clock_tap_span)] {
    drive_pins $flow(clock_tap_buffer) clock_tap_$index A X $clock_net [lmap point $part { lindex $point 2 }]
    incr index
  }

  # trunk buffers between the root and the taps, each over its own part of the core
  if {$flow(clock_trunks) > 0} {
    set taps [lmap iterm [$clock_net getITerms] { if {[$iterm isOutputSignal]} continue; pin_point $iterm }]
    set index 0
    foreach part [clusters $taps [expr {([llength $taps] + $flow(clock_trunks) - 1) / $flow(clock_trunks)}]] {
      drive_pins $flow(clock_tap_buffer) clock_trunk_$index A X $clock_net [lmap point $part { lindex $point 2 }]
      incr index
    }
  }

  # Root buffers at the clock pin, each over the taps of its own part of the core, so that no root net
  # spans the whole quad.
  set pin_box [$clock_port getBBox]
  set taps [lmap iterm [$clock_net getITerms] { if {[$iterm isOutputSignal]} continue; pin_point $iterm }]
  set index 0
  foreach part [clusters $taps [expr {([llength $taps] + $flow(clock_roots) - 1) / $flow(clock_roots)}]] {
    set root [drive_pins $flow(clock_tap_buffer) clock_root_$index A X $clock_net [lmap point $part { lindex $point 2 }]]
    place_at $root [list [expr {[$pin_box xCenter] / double($unit)}] [expr {[$pin_box yCenter] / double($unit)}]]
    incr index
  }
  $clock_net setSigType CLOCK
  puts "clock tree: $index roots, [llength $tap_loads] tap loads, $delay_count delay cells, $leaf_count leaves"
}

set_propagated_clock [all_clocks]
set clock_tree_built 1
detailed_placement

# the cells of the tree above each register
proc tree_cells_above {iterm} {
  set cells {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![dict exists $::tree_ladders [$driver getName]]} {
      return $cells
    }
    lappend cells [$driver getName]
    set iterm [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  }
}

proc branch_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Each cell of a level takes the size that brings the mean arrival of its registers nearest to target, among the
# sizes that keep its output slew at the slow corner within limit.
proc balance_level {level target limit} {
  set changed 0
  dict for {cell ladder} $::tree_ladders {
    if {[dict get $::tree_levels $cell] ne $level || ![dict exists $::tree_branches $cell]} {
      continue
    }
    set pins [dict get $::tree_branches $cell]
    set inst [$::block findInst $cell]
    set before [[$inst getMaster] getName]
    set output [sta::db_to_sta_pin [$inst findITerm [expr {$level eq "gate" ? "GCLK" : "X"}]]]
    set best ""
    foreach master $ladder {
      $inst swapMaster [[ord::get_db] findMaster $master]
      set error [expr {abs([branch_mean $pins] - $target)}]
      if {[get_property $output slew_max] > $limit} {
        set error [expr {$error + 1000.0}]
      }
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $before} {
      incr changed
    }
  }
  puts [format "clock balance: %s at %.3f ns, %d cells resized" $level $target $changed]
}

set tree_ladders {}
set tree_levels {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {level pattern} {tap clock_tap_* gate *sdlclkp* delay clock_delay_* leaf clock_leaf_*} {
    if {[string match $pattern [expr {$level eq "gate" ? $master : $name}]]} {
      dict set tree_ladders $name $flow(clock_${level}_sizes)
      dict set tree_levels $name $level
    }
  }
}
set tree_registers {}
set tree_branches {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match $flow(clock_gate_cells) [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lappend tree_registers $pin
  foreach cell [tree_cells_above $iterm] {
    dict lappend tree_branches $cell $pin
  }
}

estimate_parasitics -placement
set target [expr {[branch_mean $tree_registers] - $flow(clock_balance_offset)}]
balance_level gate $target $flow(clock_gate_slew)
balance_level delay $target $flow(clock_gate_slew)

# The size among sizes that brings the mean arrival of pins nearest to target, with the output slew at
# the slow corner within limit; gives the distance that remains.
proc best_size {inst sizes pins target limit} {
  set output [sta::db_to_sta_pin [$inst findITerm X]]
  set best ""
  foreach master $sizes {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs([branch_mean $pins] - $target)}]
    if {[get_property $output slew_max] > $limit} {
      set error [expr {$error + 1000.0}]
    }
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return $best_error
}

# A branch that stays early at its smallest gate takes delay cells, one at a time, each sized to bring
# the branch nearest the target, while each brings it nearer. A gated branch takes them behind its gate,
# where they switch only while the gate is open; a free branch in front of its delay cell.
set pads {}
dict for {cell pins} $tree_branches {
  set level [dict get $tree_levels $cell]
  if {$level ni {gate delay}} {
    continue
  }
  set inst [$block findInst $cell]
  set entry [$inst findITerm [expr {$level eq "gate" ? "CLK" : "A"}]]
  set exit [$inst findITerm [expr {$level eq "gate" ? "GCLK" : "X"}]]
  while {[llength $pads] < $flow(clock_pad_limit)} {
    set before [expr {abs([branch_mean $pins] - $target)}]
    if {$target - [branch_mean $pins] < $flow(clock_pad_step)} {
      break
    }
    set name clock_delay_pad_[llength $pads]
    set sizes [expr {$level eq "gate" ? $flow(clock_gated_pad_sizes) : $flow(clock_free_pad_sizes)}]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] $name]
    set net [clock_net ${name}_net]
    set iterm [expr {$level eq "gate" ? $exit : $entry}]
    set other [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$level eq "gate"} {
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $other
    } else {
      [$pad findITerm A] connect $other
      [$pad findITerm X] connect $net
    }
    place_at $pad [lrange [pin_point $iterm] 0 1]
    estimate_parasitics -placement
    set after [best_size $pad $sizes $pins $target $flow(clock_gate_slew)]
    if {$after > $before - $flow(clock_pad_gain)} {
      [$pad findITerm A] disconnect
      [$pad findITerm X] disconnect
      $iterm disconnect
      $iterm connect $other
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    lappend pads $name
  }
}
puts [format "clock balance: mean %.3f ns, %d delay cells on early branches" [branch_mean $tree_registers] [llength $pads]]
detailed_placement
set_dont_touch [concat [dict keys $tree_ladders] $pads]
estimate_parasitics -placement
report_clock_skew

# port budgets count from the mean arrival at the registers, which exists only now.
read_constraints
estimate_parasitics -placement

# timing repair with the tree
repair_timing -setup -setup_margin $flow(setup_margin) -skip_buffer_removal
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
optimize_mirroring
check_placement

# the cells that the tree script made join the supply nets
global_connect

save_stage cts
report_stage cts
