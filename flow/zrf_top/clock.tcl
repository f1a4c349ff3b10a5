open_stage cts
read_constraints
set_wire_estimates
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
source flow/zrf_top/static.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}
}

proc find_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

place_release_bits

# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the registers beside them. Their clock pins leave the net for the
# build and later join the leaf net of their own capture registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flow(srams)} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# floorplan landmarks
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set quads [lmap q {0 1 2 3} { find_instance u_quad$q }]
set quad_bottom [microns [[[lindex $quads 0] getBBox] yMin]]
set quad_top [microns [[[lindex $quads 0] getBBox] yMax]]
set quad_middle [expr {($quad_bottom + $quad_top) / 2}]
set quad_pins [lmap quad $quads { $quad findITerm core_clk }]
set quad_pin_x [lmap pin $quad_pins { lindex [pin_location $pin] 0 }]
set a_row_bottom [microns [[[find_instance "u_mask_q0_a.u_macro"] getBBox] yMin]]
set b_row_top [microns [[[find_instance "u_mask_q0_b.u_macro"] getBBox] yMax]]

# The trunk runs on met5 between two straps of the grid: in the spine along
# the highest pair below the quads, in the north strip in the widest space
# between straps.
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5" && [$box getDX] > [$box getDY]} {
        lappend straps [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}
set straps [lsort -real -index 0 -unique $straps]
proc trunk_track {straps low high} {
  set best {}
  set widest 0
  foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
    set from [lindex $lower 1]
    set to [lindex $upper 0]
    if {$from < $low || $to > $high} {
      continue
    }
    if {$to - $from > $widest || ($to - $from == $widest && $from > [lindex $best 0])} {
      set widest [expr {$to - $from}]
      set best [list $from $to]
    }
  }
  if {$best eq ""} {
    error "clock: no met5 strap pair between y $low and $high"
  }
  expr {([lindex $best 0] + [lindex $best 1]) / 2}
}
set spine_y [trunk_track $straps [expr {$quad_bottom - $flow(strap_pitch)}] $quad_bottom]
set north_y [trunk_track $straps $quad_top $a_row_bottom]

# root beside the core mux, and the climb up the middle gap
set mux [find_instance "u_core_clock_mux*"]
set mux_output [$mux findITerm X]
set core_net [$mux_output getNet]
lassign [pin_location $mux_output] climb_x root_y

# A clock cell is created where the tree wants it, on the nearest row. The
# final legalization moves it by a few sites at most.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$row getOrient]]
}
set clock_cells {}
proc clock_cell {name master x y} {
  set best {}
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 orient
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 - 5 ? $x - $x1 + 5 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  lassign [lindex $best 1] x0 y0 x1 y1 orient
  set x [expr {min(max($x, $x0), $x1 - 5)}]
  set x [expr {$x0 + round(($x - $x0) / 0.46) * 0.46}]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y0 * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# a cell of the tree, fed from one net and driving a new one of its own name
proc tree_stage {name master x y input} {
  set inst [clock_cell $name $master $x $y]
  [$inst findITerm A] connect $input
  set output [clock_net ${name}_out]
  [$inst findITerm X] connect $output
  return $output
}

# sinks of the core tree
set sinks {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
puts "CTS: [llength $sinks] sinks on [$core_net getName]"

with_clock_cells {
  set climb [tree_stage clock_root $flow(clock_trunk_buffer) $climb_x $root_y $core_net]

  # Trunk buffers stand at the top of the climb, halfway between each pair
  # of quad pins, and a trunk span apart beyond, as far as the last branch
  # needs. The taps of each pair are then equally far from their trunk
  # buffer.
  set span $flow(clock_trunk_span)
  set column_width [expr {($core_right - $core_left) / $flow(clock_columns)}]
  set west_end [expr {$core_left + $column_width / 2}]
  set east_end [expr {$core_right - $column_width / 2}]
  set west_quads {}
  set east_quads {}
  foreach x $quad_pin_x {
    lappend [expr {$x < $climb_x ? "west_quads" : "east_quads"}] $x
  }
  set trunks {}
  set pair_x {}
  foreach {side row y sign end pair} [list \
      west spine $spine_y -1 $west_end $west_quads \
      east spine $spine_y 1 $east_end $east_quads \
      west north $north_y -1 $west_end {} \
      east north $north_y 1 $east_end {}] {
    set positions [list $climb_x]
    if {[llength $pair] == 2} {
      set middle [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
      set steps [expr {int(ceil(abs($middle - $climb_x) / $span))}]
      for {set step 1} {$step <= $steps} {incr step} {
        lappend positions [expr {$climb_x + ($middle - $climb_x) * $step / $steps}]
      }
      dict set pair_x $side $middle
    }
    while {$sign * ($end - [lindex $positions end]) > $span} {
      lappend positions [expr {[lindex $positions end] + $sign * $span}]
    }
    dict set trunks $row,$side $positions
  }

  # The north trunk takes its clock through the channel above the climb.
  set channel_x $climb_x
  foreach west [lrange $quads 0 end-1] east [lrange $quads 1 end] {
    set x0 [microns [[$west getBBox] xMax]]
    set x1 [microns [[$east getBBox] xMin]]
    if {abs(($x0 + $x1) / 2 - $climb_x) < abs($channel_x - $climb_x) || $channel_x == $climb_x} {
      set channel_x [expr {($x0 + $x1) / 2}]
    }
  }
  set north_feed [tree_stage clock_trunk_north $flow(clock_trunk_buffer) $climb_x $spine_y $climb]
  set index 0
  set trunk_nets {}
  foreach key [dict keys $trunks] {
    lassign [split $key ,] row side
    set positions [dict get $trunks $key]
    set feed [expr {$row eq "spine" ? $climb : $north_feed}]
    set y [expr {$row eq "spine" ? $spine_y : $north_y}]
    set nets {}
    foreach x $positions {
      set x [expr {$row eq "north" && $x == $climb_x ? $channel_x : $x}]
      set feed [tree_stage clock_trunk_${row}_${side}_[llength $nets] $flow(clock_trunk_buffer) $x $y $feed]
      lappend nets [list $x $feed]
    }
    dict set trunk_nets $key $nets
  }

  # Taps beside the quad pins. Each pair takes them from a trunk buffer of
  # its own beside the one at its midpoint, so that the net to the two taps
  # carries nothing else.
  set pair_feeds {}
  foreach side {west east} {
    set x [dict get $pair_x $side]
    set nets [dict get $trunk_nets spine,$side]
    set at [lsearch -real -exact -index 0 $nets $x]
    set feed [lindex $nets [expr {$at - 1}] 1]
    dict set pair_feeds $side [tree_stage clock_trunk_spine_${side}_pair $flow(clock_trunk_buffer) $x $spine_y $feed]
  }
  set taps {}
  foreach quad $quads pin $quad_pins x $quad_pin_x {
    set side [expr {$x < $climb_x ? "west" : "east"}]
    set feed [dict get $pair_feeds $side]
    set tap [tree_stage clock_tap_[string range [$quad getName] 2 end] $flow(clock_trunk_buffer) $x \
      [expr {$quad_bottom - $flow(macro_halo) - 3}] $feed]
    $pin connect $tap
    lappend taps $tap
  }
}

# The climb runs up the gap on met4, and the trunk along the strips on met5
# between the straps.
set trunk_names [list [$climb getName] [$north_feed getName] {*}[lmap net [dict values $pair_feeds] { $net getName }]]
dict for {key nets} $trunk_nets {
  foreach entry $nets {
    lappend trunk_names [[lindex $entry 1] getName]
  }
}
keep_layers $trunk_names $flow(clock_trunk_layers)

# Splits points {x y item} into groups of at most limit points, each cut
# across the wider side into parts of near-equal count. A group also keeps its
# half perimeter, with weight microns for each point, within span: for a leaf
# that sum stands for its load, which sets the slew.
proc clusters {points limit span {weight 0.0} {reach 1e9}} {
  set count [llength $points]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$count == 1 || ($parts <= 1 && $width + $height + $weight * $count <= $span && $width + $height <= $reach)} {
    return [list $points]
  }
  set parts [expr {max(2, $parts)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
  concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $weight $reach] \
    [clusters [lrange $sorted $cut end] $limit $span $weight $reach]
}

proc point_of {iterm} {
  concat [pin_location $iterm] [list $iterm]
}

proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# a buffer at the centre of points, fed from input, that takes over their pins
proc drive_points {name master input points} {
  lassign [centre_of $points] x y
  set output [tree_stage $name $master $x $y $input]
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# the smaller leaf buffer where the leaf's load allows it
proc leaf_master {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set load [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys] + $::flow(clock_sink_load) * [llength $points]}]
  expr {$load <= $::flow(clock_small_leaf_load) ? $::flow(clock_small_leaf_buffer) : $::flow(clock_leaf_buffer)}
}

# Leaves over clusters of the net's sinks, and buffers over groups of leaves
# where the net has more than a group of them. A gate, made its largest size,
# drives up to a few leaves itself, and groups of leaves through buffers beyond
# that. A branch whose sinks make one leaf drives them itself, and a group of
# one leaf takes no buffer, so that no buffer drives a single buffer.
proc build_leaves {net name gated} {
  set sinks [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    point_of $iterm
  }]
  if {[llength $sinks] == 0} {
    return
  }
  set parts [clusters $sinks $::flow(clock_leaf_sinks) $::flow(clock_leaf_load) $::flow(clock_sink_load) \
    $::flow(clock_leaf_span)]
  if {[llength $parts] == 1 && !$gated} {
    return [centre_of $sinks]
  }
  set leaves {}
  foreach part $parts {
    set leaf clock_leaf_[incr ::leaf_serial]
    drive_points $leaf [leaf_master $part] $net $part
    lappend leaves [point_of [[$::block findInst $leaf] findITerm A]]
  }
  set groups [clusters $leaves $::flow(clock_group_leaves) $::flow(clock_group_span)]
  set loads {}
  set index 0
  if {$gated && [llength $leaves] <= $::flow(clock_gate_leaves)} {
    set groups [list $leaves]
  }
  foreach group $groups {
    if {[llength $group] == 1 || ([llength $groups] == 1 && (!$gated || [llength $group] <= $::flow(clock_gate_leaves)))} {
      lappend loads {*}$group
      continue
    }
    set buffer ${name}_[incr index]
    drive_points $buffer $::flow(clock_branch_buffer) $net $group
    lappend loads [point_of [[$::block findInst $buffer] findITerm A]]
  }
  return [centre_of $loads]
}

# a cell moves to the centre of what it drives
proc move_to {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Each clock gate drives leaves over its own registers and moves to their
# centre, made its largest size, before the gates join the columns below.
set leaf_serial 0
set gate_index 0
with_clock_cells {
  foreach iterm $sinks {
    set gate [$iterm getInst]
    if {![string match $flow(clock_gate_cells) [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set centre [build_leaves $gated clock_branch_gate_[incr gate_index] 1]
    if {$centre ne ""} {
      move_to $gate $centre
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $gate swapMaster [[ord::get_db] findMaster $flow(clock_gate_cell)]
      $gate setDoNotTouch $kept
    }
  }
}

# Register groups by column and by band: the south edge strip and the B row
# gaps, the spine, the north strip, and the north edge strip with the A row
# gaps. Each hangs from the trunk net
# whose stretch holds its column, through a branch buffer on the trunk and
# the delay cells that balance it. The clock gates of a group take a branch
# of their own, since the tree builder balances no tree behind a gate
# against the registers of the net that it builds.
set groups {}
foreach iterm $sinks {
  if {[lsearch -exact $quad_pins $iterm] >= 0} {
    continue
  }
  lassign [pin_location $iterm] x y
  set column [expr {min($flow(clock_columns) - 1, max(0, int(($x - $core_left) / $column_width)))}]
  if {$y < $b_row_top} {
    set row south
  } elseif {$y < $quad_middle} {
    set row spine
  } elseif {$y < $a_row_bottom} {
    set row north
  } else {
    set row top
  }
  set kind [expr {[string match $flow(clock_gate_cells) [[[$iterm getInst] getMaster] getName]] ? "gated" : "plain"}]
  dict lappend groups $row,$column,$kind $iterm
}

# A group of fewer than flow(clock_branch_sinks) registers joins the nearest
# group of its band and kind, the smaller one where two are as near, as long
# as the columns of the two together span at most flow(clock_branch_merge)
# columns besides the first, so that it takes no branch buffer and delay cells
# of its own. The edge strips hold such groups: in release 1.2 branches of two
# to six registers took two to five delay cells each.
set merges 0
set spans [dict map {key members} $groups {
  lassign [split $key ,] row column kind
  list $column $column
}]
while 1 {
  set joined ""
  foreach key [lsort -dictionary [dict keys $groups]] {
    if {[llength [dict get $groups $key]] >= $flow(clock_branch_sinks)} {
      continue
    }
    lassign [split $key ,] row column kind
    lassign [dict get $spans $key] low high
    set best ""
    foreach other [lsort -dictionary [dict keys $groups]] {
      lassign [split $other ,] other_row other_column other_kind
      lassign [dict get $spans $other] other_low other_high
      set width [expr {max($high, $other_high) - min($low, $other_low)}]
      if {$other eq $key || $other_row ne $row || $other_kind ne $kind || $width > $flow(clock_branch_merge)} {
        continue
      }
      set distance [expr {abs($other_column - $column)}]
      set size [llength [dict get $groups $other]]
      if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $size < $best_size)} {
        set best $other
        set best_distance $distance
        set best_size $size
      }
    }
    if {$best ne ""} {
      set joined [list $key $best]
      break
    }
  }
  if {$joined eq ""} {
    break
  }
  lassign $joined key best
  dict set groups $best [concat [dict get $groups $best] [dict get $groups $key]]
  lassign [dict get $spans $key] low high
  lassign [dict get $spans $best] other_low other_high
  dict set spans $best [list [expr {min($low, $other_low)}] [expr {max($high, $other_high)}]]
  dict unset groups $key
  dict unset spans $key
  incr merges
}
puts "CTS: $merges small register groups joined a neighbour of their band"

proc trunk_feed {nets x} {
  set feed [lindex $nets 0 1]
  foreach entry $nets {
    lassign $entry position net
    if {abs($x - [lindex $nets 0 0]) >= abs($position - [lindex $nets 0 0])} {
      set feed $net
    }
  }
  return $feed
}

set branches {}
set branch_trunks {}
set gated_nets {}
with_clock_cells {
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign [split $key ,] row column kind
    set x [expr {$core_left + ($column + 0.5) * $column_width}]
    set side [expr {$x < $climb_x ? "west" : "east"}]
    set trunk [expr {$row in {south spine} ? "spine" : "north"}]
    set y [expr {$trunk eq "spine" ? $spine_y : $north_y}]
    set feed [trunk_feed [dict get $trunk_nets $trunk,$side] $x]
    dict set branch_trunks $key [dict get $trunk_nets $trunk,$side]
    set name clock_branch_${row}_$column[expr {$kind eq "gated" ? "_gated" : ""}]
    set net [tree_stage $name $flow(clock_branch_buffer) $x $y $feed]
    foreach iterm [dict get $groups $key] {
      $iterm connect $net
      set inst [$iterm getInst]
      if {[string match $flow(clock_gate_cells) [[$inst getMaster] getName]]} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
      }
    }
    dict set branches $key [list [$block findInst $name] $net]
  }
}

# Leaves below every branch, over registers or over clock gates, and each
# branch buffer at the centre of what it drives. The fabric tree below its mux
# is left to the tree builder.
with_clock_cells {
  dict for {key entry} $branches {
    lassign $entry head net
    set centre [build_leaves $net [$head getName] 0]
    if {$centre ne ""} {
      move_to $head $centre
    }
  }
}
set fabric_mux [find_instance "u_fab_clock_mux*"]
set fabric_net [[$fabric_mux findITerm X] getNet]
with_clock_cells {
  clock_tree_synthesis -root_buf $flow(clock_leaf_root) -buf_list $flow(clock_buffers) \
    -sink_clustering_size $flow(clock_cluster_size) -sink_clustering_max_diameter $flow(clock_cluster_diameter) \
    -max_slew $flow(clock_leaf_slew) -clk_nets [$fabric_net getName] {*}[flow_hook clock_tree]
}
puts "CTS: $leaf_serial leaves below the branches and clock gates"

# SRAM clock pins on the leaves of their capture registers
foreach iterm $sram_clock_pins {
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] end]
  lassign [$iterm getAvgXY] found x y
  set leaf NULL
  set nearest {}
  foreach bit [$inst getITerms] {
    if {![string match "dout$port*" [[$bit getMTerm] getName]] || [$bit getNet] eq "NULL"} {
      continue
    }
    foreach load [[$bit getNet] getITerms] {
      set capture [$load getInst]
      if {![is_register $capture]} {
        continue
      }
      set clock [$capture findITerm CLK]
      lassign [$clock getAvgXY] found cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set leaf [$clock getNet]
        set capture_x $cx
        set capture_y $cy
      }
    }
  }
  if {$leaf eq "NULL"} {
    error "clock: no capture register on [$inst getName] port $port"
  }
  $iterm connect $leaf

  # A clock buffer beside the capture register drives the wire to the macro,
  # so that the leaf's own registers keep their sharp edge.
  with_clock_cells {
    insert_buffer -buffer_cell $flow(macro_clock_buffer) -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [microns $capture_x] [microns $capture_y]] \
      -buffer_name sram_clock_buffer -net_name sram_clock
  }
  puts [format "CTS: %s/%s joins %s, %.0f um from its nearest capture register" \
    [$inst getName] [[$iterm getMTerm] getName] [$leaf getName] [microns $nearest]]
}

# The quads' insertion delay is read from their slow timing view, as the
# middle of its earliest and latest clock tree paths at the pin's slew.
proc liberty_values {text} {
  lmap value [split [string map {\" "" " " "" \\ "" \n ""} $text] ,] { expr {double($value)} }
}
proc quad_insertion {slew} {
  set file [lsearch -inline -glob $::flow(liberty,slow) *zrf_quad_slow.lib]
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "pin(\"core_clk\")" $text]
  if {$start < 0} {
    set start [string first "pin (\"core_clk\")" $text]
  }
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)} $text -> template values]} {
      error "clock: $file gives no $kind at core_clk"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $text -> index]} {
      error "clock: $file gives no template $template"
    }
    set index [liberty_values $index]
    set values [liberty_values $values]
    set delay [lindex $values end]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      set low [lindex $index $i]
      set high [lindex $index [expr {$i + 1}]]
      if {$slew <= $high} {
        set fraction [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set delay [expr {[lindex $values $i] + $fraction * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
        break
      }
    }
    set total [expr {$total + $delay}]
  }
  expr {$total / 2}
}

proc pin_property {iterm property} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property
}
proc arrival {iterm} {
  pin_property $iterm arrival_max_rise
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Each branch gets delay cells up to the mean quad pin arrival plus the
# quads' insertion delay. A second pass corrects the count by the delay that
# the cells showed in place.
proc branch_arrivals {} {
  set result {}
  dict for {key entry} $::branches {
    lassign $entry head net
    set times {}
    foreach iterm $::sinks_by_branch($key) {
      lappend times [arrival $iterm]
    }
    dict set result $key [mean $times]
  }
  return $result
}

# Delay cells stand in front of a branch buffer, so that each drives one
# input alone. The newest cell is the first after the trunk.
proc branch_entry {key} {
  if {[dict exists $::delays $key] && [llength [dict get $::delays $key]] > 0} {
    return [lindex [dict get $::delays $key] end]
  }
  lindex [dict get $::branches $key] 0
}

proc add_delay {key {master ""}} {
  if {$master eq ""} {
    set master $::flow(clock_delay_cell)
  }
  set entry [branch_entry $key]
  set input [$entry findITerm A]
  set feed [$input getNet]
  set name clock_delay_[incr ::delay_serial]
  set inner [clock_net ${name}_out]
  $input disconnect
  $input connect $inner
  lassign [$entry getLocation] x y
  set inst [clock_cell $name $master [microns $x] [microns $y]]
  [$inst findITerm A] connect $feed
  [$inst findITerm X] connect $inner
  dict lappend ::delays $key $inst
  incr ::delay_count
}

proc remove_delay {key} {
  set entry [branch_entry $key]
  set feed [[$entry findITerm A] getNet]
  set inner [[$entry findITerm X] getNet]
  set next ""
  foreach iterm [$inner getITerms] {
    if {[$iterm isInputSignal]} {
      set next $iterm
    }
  }
  set ::clock_cells [lsearch -all -inline -not -exact $::clock_cells $entry]
  odb::dbInst_destroy $entry
  odb::dbNet_destroy $inner
  $next connect $feed
  dict set ::delays $key [lrange [dict get $::delays $key] 0 end-1]
  incr ::delay_count -1
}

# registers below a net, through clock buffers, delay cells and clock gates
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clk(buf|dlybuf|inv)} $master] || [string match $::flow(clock_gate_cells) $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {[is_register $inst]} {
      lappend found $iterm
    }
  }
  return $found
}

dict for {key entry} $branches {
  set sinks_by_branch($key) [tree_sinks [lindex $entry 1]]
}
set delay_count 0
set delay_serial 0
set delays {}

set ::clock_tree_built 1
read_constraints
set_wire_estimates
estimate_parasitics -placement

# Macro outlines widened by their halo. No clock cell stands in one, and no
# way from the trunk to a branch buffer crosses one.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $flow(macro_halo)}] \
      [expr {[microns [$box yMin]] - $flow(macro_halo)}] [expr {[microns [$box xMax]] + $flow(macro_halo)}] \
      [expr {[microns [$box yMax]] + $flow(macro_halo)}]]
  }
}

# whether the straight line between two points passes through a macro, tested
# every micron
proc crosses_macro {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) + abs($y1 - $y0))))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    foreach box $::macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        return 1
      }
    }
  }
  return 0
}

# length of a way of straight pieces, each counted as the wire that the
# router draws for it (its x and y spans)
proc way_length {way} {
  set length 0.0
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# the point at a fraction of a way's length from its start
proc way_point {way fraction} {
  set left [expr {$fraction * [way_length $way]}]
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    set piece [way_length [list $a $b]]
    if {$left <= $piece && $piece > 0} {
      set share [expr {$left / $piece}]
      return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set left [expr {$left - $piece}]
  }
  return [lindex $way end]
}

# The way from a branch buffer back to the trunk buffer that feeds it: the
# straight line where it crosses no macro. Otherwise, as for a branch of the
# south strip behind a B-row macro, the shortest way with a vertical piece
# through the gap between the macros that stand between the two ends (or
# above one end) that crosses none. The straight line stays where no such
# way exists.
proc branch_way {from to} {
  if {![crosses_macro $from $to]} {
    return [list $from $to]
  }
  lassign $from fx fy
  lassign $to tx ty
  set low [expr {min($fy, $ty)}]
  set high [expr {max($fy, $ty)}]
  set spans {}
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 > $low && $by0 < $high} {
      lappend spans [list $bx0 $bx1]
    }
  }
  set columns [list $fx $tx]
  set left $::core_left
  foreach span [lsort -real -index 0 $spans] {
    lassign $span bx0 bx1
    if {$bx0 > $left} {
      lappend columns [expr {($left + $bx0) / 2}]
    }
    set left [expr {max($left, $bx1)}]
  }
  if {$::core_right > $left} {
    lappend columns [expr {($left + $::core_right) / 2}]
  }
  set best {}
  foreach x $columns {
    set way [list $from]
    foreach point [list [list $x $fy] [list $x $ty] $to] {
      if {$point ne [lindex $way end]} {
        lappend way $point
      }
    }
    set clear 1
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
      if {[crosses_macro $a $b]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || [way_length $way] < [way_length $best])} {
      set best $way
    }
  }
  if {$best eq ""} {
    return [list $from $to]
  }
  return $best
}

# The branch buffer stands at the centre of its registers, which can lie far
# from the trunk. clkbuf_8 repeaters stand evenly along the way from the trunk
# buffer that feeds it (branch_way), so that no net of the way is longer than
# a reach, and each delay cell, which drives weakly, stands beside the
# repeater or branch buffer that it drives. A way that goes round a macro
# takes its clock from the trunk net whose stretch holds the way's gap, and
# starts with a repeater beside that net's trunk buffer, so that the trunk
# carries no wire along the strip or down the gap.
proc feed_driver {entry} {
  set feed [[$entry findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: no driver on [$feed getName]"
}

proc head_way {key} {
  set head [lindex [dict get $::branches $key] 0]
  lassign [[feed_driver [branch_entry $key]] getLocation] fx fy
  lassign [$head getLocation] hx hy
  branch_way [list [microns $hx] [microns $hy]] [list [microns $fx] [microns $fy]]
}

set detours 0
proc spread_delays {key} {
  lassign [dict get $::branches $key] head net
  set way [head_way $key]
  set detour [expr {[llength $way] > 2}]
  if {$detour} {
    set entry [branch_entry $key]
    set feed [trunk_feed [dict get $::branch_trunks $key] [lindex $way end-1 0]]
    if {$feed ne [[$entry findITerm A] getNet]} {
      [$entry findITerm A] disconnect
      [$entry findITerm A] connect $feed
      set way [head_way $key]
    }
  }
  set distance [way_length $way]
  if {$detour && ![info exists ::detour($key)]} {
    set ::detour($key) 1
    incr ::detours
    puts [format "CTS: branch %s goes round a macro from %s through x %.1f um, %.0f um" $key \
      [[feed_driver [branch_entry $key]] getName] [lindex $way end-1 0] $distance]
  }
  set needed [expr {int(ceil($distance / $::flow(clock_branch_reach))) - ($detour ? 0 : 1)}]
  set cells [expr {[dict exists $::delays $key] ? [dict get $::delays $key] : {}}]
  set repeaters [lsearch -all -inline -exact [lmap cell $cells { [$cell getMaster] getName }] $::flow(clock_branch_repeater)]
  for {set count [llength $repeaters]} {$count < $needed} {incr count} {
    with_clock_cells {
      add_delay $key $::flow(clock_branch_repeater)
    }
  }
  set cells [expr {[dict exists $::delays $key] ? [dict get $::delays $key] : {}}]
  set count [llength [lsearch -all -exact [lmap cell $cells { [$cell getMaster] getName }] $::flow(clock_branch_repeater)]]
  lassign [$head getLocation] hx hy
  set place [list [expr {$hx / double($::dbu)}] [expr {$hy / double($::dbu)}]]
  set index 0
  foreach cell $cells {
    if {[[$cell getMaster] getName] eq $::flow(clock_branch_repeater)} {
      set fraction [expr {$detour ? [incr index] / double($count) : [incr index] / ($count + 1.0)}]
      set place [way_point $way $fraction]
    }
    move_to $cell $place
  }
}

# The ways to far branch buffers take their repeaters first, so that the
# trunk carries no long branch wire when the quad pins are timed.
dict for {key entry} $branches {
  spread_delays $key
}
puts "CTS: $detours ways from the trunk to a branch buffer go round a macro"
estimate_parasitics -placement

set pin_times [lmap pin $quad_pins { arrival $pin }]
set pin_slews [lmap pin $quad_pins { pin_property $pin slew_max }]
set insertion [quad_insertion [mean $pin_slews]]
set target [expr {[mean $pin_times] + $insertion}]
puts [format "CTS: quad pins at %s ns, insertion %.3f ns, register target %.3f ns" \
  [join [lmap t $pin_times { format %.3f $t }] { }] $insertion $target]

# A branch takes the largest delay cells first, each while it stays short by
# more than three quarters of that cell's delay. Later passes add the smallest
# cell where a branch is still short, and where it is late, turn its newest
# cell into the next smaller one, or take it out if it is the smallest.
set delay_masters [lmap {master delay} $flow(clock_delay_cells) { set master }]
set smallest [lindex $flow(clock_delay_cells) end]
for {set pass 1} {$pass <= $flow(clock_delay_passes)} {incr pass} {
  set changes 0
  dict for {key time} [branch_arrivals] {
    set short [expr {$target - $time}]
    set cells [expr {[dict exists $delays $key] ? [dict get $delays $key] : {}}]
    if {$pass == 1} {
      foreach {master delay} $flow(clock_delay_cells) {
        while {$short > 0.75 * $delay} {
          with_clock_cells {
            add_delay $key $master
          }
          set short [expr {$short - $delay}]
          incr changes
        }
      }
      spread_delays $key
      incr changes
    } elseif {$short > 0.75 * $smallest} {
      with_clock_cells {
        add_delay $key [lindex $delay_masters end]
      }
      incr changes
    } elseif {$short < -0.75 * $smallest && [llength $cells] > 0
        && [[[lindex $cells end] getMaster] getName] ne $flow(clock_branch_repeater)} {
      set newest [lindex $cells end]
      set at [lsearch -exact $delay_masters [[$newest getMaster] getName]]
      if {$at == [llength $delay_masters] - 1} {
        remove_delay $key
      } else {
        $newest swapMaster [[ord::get_db] findMaster [lindex $delay_masters [expr {$at + 1}]]]
      }
      incr changes
    }
  }
  if {$changes == 0} {
    break
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement
puts "CTS: $delay_count delay cells in front of the branches"
dict for {key time} [branch_arrivals] {
  puts [format "CTS: branch %s at %.3f ns, %d sinks, %d delay cells" $key $time [llength $sinks_by_branch($key)] \
    [expr {[dict exists $delays $key] ? [llength [dict get $delays $key]] : 0}]]
}

# The tree builder balances no gate's tree against another's, so a clock
# gate whose registers stay early takes delay cells behind it, where they
# switch only while it is open. Each is sized to bring the gate's registers
# nearest the target, and kept while it brings them nearer.
set gate_pads 0
foreach gated $gated_nets {
  set gate ""
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate $iterm
    }
  }
  set registers [tree_sinks $gated]
  if {$gate eq "" || [llength $registers] == 0} {
    continue
  }
  while {$gate_pads < $flow(clock_gate_pad_limit)} {
    set before [expr {abs($target - [mean [lmap iterm $registers { arrival $iterm }]])}]
    if {$target - [mean [lmap iterm $registers { arrival $iterm }]] < $flow(clock_gate_pad_step)} {
      break
    }
    set name clock_delay_gate_$gate_pads
    set inner [clock_net ${name}_in]
    $gate disconnect
    $gate connect $inner
    lassign [pin_location $gate] x y
    set pad [with_clock_cells {
      clock_cell $name [lindex $flow(clock_gate_pad_sizes) 0] $x $y
    }]
    [$pad findITerm A] connect $inner
    [$pad findITerm X] connect $gated
    estimate_parasitics -placement
    set best ""
    foreach master $flow(clock_gate_pad_sizes) {
      $pad swapMaster [[ord::get_db] findMaster $master]
      set error [expr {abs($target - [mean [lmap iterm $registers { arrival $iterm }]])}]
      if {[pin_property [$pad findITerm X] slew_max] > $flow(clock_gate_pad_slew)} {
        set error [expr {$error + 1000.0}]
      }
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    if {$best_error > $before - 0.02} {
      [$pad findITerm A] disconnect
      [$pad findITerm X] disconnect
      set ::clock_cells [lsearch -all -inline -not -exact $::clock_cells $pad]
      odb::dbInst_destroy $pad
      $gate disconnect
      $gate connect $gated
      odb::dbNet_destroy $inner
      estimate_parasitics -placement
      break
    }
    $pad swapMaster [[ord::get_db] findMaster $best]
    set gated $inner
    incr gate_pads
  }
}
puts "CTS: $gate_pads delay cells behind early clock gates"

# Repair leaves the designed cells as they are.
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}

# In shift mode scan_clk reaches the fabric tree, which is short, and the core
# tree, which is long, and the port registers of both are timed against one
# mean arrival. Delay cells in front of the fabric mux's test input bring the
# fabric registers to the mean arrival of core_clk, from which the port
# budgets count. They act in shift mode alone, since test_mode selects that
# input. The arrival at that input is read from a clock on scan_clk that
# stands for the shift mode's.
set fabric_name [$fabric_mux getName]
set fabric_sinks [tree_sinks $fabric_net]
proc fabric_shift_arrival {} {
  create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  set test_input [pin_property [$::fabric_mux findITerm A1] arrival_max_rise]
  delete_clock [get_clocks scan_probe]
  set tree [expr {[mean [lmap iterm $::fabric_sinks { arrival $iterm }]] - [arrival [$::fabric_mux findITerm A0]]}]
  expr {$test_input + $tree}
}
lassign [[$fabric_mux findITerm A1] getAvgXY] found x y
$fabric_mux setDoNotTouch 0
set fabric_delays {}
set fabric_target [mean_clock_arrival core_clk slow]
for {set count 0} {$count < $flow(scan_fabric_delay_limit)} {incr count} {
  set before [expr {abs($fabric_target - [fabric_shift_arrival])}]
  if {$fabric_target - [fabric_shift_arrival] < $flow(scan_fabric_delay_step)} {
    break
  }
  set delay [with_clock_cells {
    insert_buffer -buffer_cell [lindex $flow(scan_fabric_delay_cells) 0] -load_pins [get_pins $fabric_name/A1] \
      -location [list [microns $x] [microns $y]] -buffer_name scan_fabric_delay -net_name scan_fabric_delay
  }]
  set inst [$block findInst [get_full_name $delay]]
  estimate_parasitics -placement
  set best ""
  foreach master $flow(scan_fabric_delay_cells) {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs($fabric_target - [fabric_shift_arrival])}]
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  if {$best_error > $before - 0.02} {
    set feed [[$inst findITerm A] getNet]
    set inner [[$inst findITerm X] getNet]
    [$fabric_mux findITerm A1] disconnect
    [$fabric_mux findITerm A1] connect $feed
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $inner
    estimate_parasitics -placement
    break
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  $inst setDoNotTouch 1
  lappend clock_cells $inst
  lappend fabric_delays $best
}
$fabric_mux setDoNotTouch 1
puts [format "CTS: fabric registers in shift mode at %.3f ns against %.3f ns, through %d delay cells: %s" \
  [fabric_shift_arrival] $fabric_target [llength $fabric_delays] [join $fabric_delays {, }]]

# Port budgets count from the tree's mean arrival, so the constraints are
# read again with the tree built.
read_constraints
set_wire_estimates
estimate_parasitics -placement
report_clock_skew
puts "CTS: [llength $clock_cells] designed clock cells, $delay_count of them delay cells"
split_tie_nets
repair_data_slews
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement

# the cells that the tree script made join the supply nets
global_connect

save_stage cts
report_stage cts
