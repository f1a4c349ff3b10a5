set level $::env(LEVEL)
set def_file $::env(DEF)
set chain_file $::env(CHAINS)

set failures 0
set checks 0
proc result {name passed text} {
  set text [string trim $text]
  incr ::checks
  if {$passed} {
    puts [format "%-14s pass  %s" $name $text]
  } else {
    puts [format "%-14s FAIL  %s" $name $text]
    incr ::failures
  }
}

proc finish {} {
  puts "floorplan check of $::level: $::checks checks, $::failures failed"
  exit [expr {$::failures > 0 || $::checks == 0}]
}

# targets of the specification, and the chain counts of the package
set package [open rtl/zrf_pkg.sv]
set text [read $package]
close $package
foreach name {QUAD_CHAINS TOP_CHAINS} {
  if {![regexp "localparam int $name = (\[0-9\]+);" $text -> package_chains($name)]} {
    puts "rtl/zrf_pkg.sv gives no $name"
    exit 1
  }
}
set targets [list \
  zrf_quad [list utilization 0.64 top_layer met4 chains $package_chains(QUAD_CHAINS)] \
  zrf_top [list utilization 0.58 top_layer met5 chains $package_chains(TOP_CHAINS)]]
if {![dict exists $targets $level]} {
  puts "no targets for $level"
  exit 1
}
set target [dict get $targets $level]

# The flow's settings are read in an interpreter of their own, so that no flow code runs here.
interp create settings
settings eval [list set flow(design) $level]
settings eval [list set flow(dir) $::env(FLOW_BUILD)/$level]
settings eval {set flow(extra_lefs) {}}
if {[catch {settings eval [list source flow/$level/setup.tcl]} message]} {
  puts "cannot read flow/$level/setup.tcl: $message"
  exit 1
}

proc setting {name} {
  if {[settings eval [list info exists flow($name)]]} {
    return [settings eval [list set flow($name)]]
  }
  return ""
}

foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] [setting extra_lefs]] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc level_of {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL" || $layer eq ""} {
    return 0
  }
  return [$layer getRoutingLevel]
}

proc highest_name {routing_level} {
  foreach layer [$::tech getLayers] {
    if {[$layer getRoutingLevel] == $routing_level && $routing_level > 0} {
      return [$layer getName]
    }
  }
  return none
}

proc is_block {inst} {
  [$inst getMaster] isBlock
}

# utilization, as the placer counts it: cells, taps, macros and blocks over the core
set used 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "*decap*" [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$used / $core_area}]
set wanted [dict get $target utilization]
result utilization [expr {$utilization >= $wanted - 0.01}] \
  [format "%.1f%% of the core (taps %.1f%%), target %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $tap_area / $core_area}] [expr {100 * $wanted}]]
set planned [setting utilization]
if {$planned ne ""} {
  result planned [expr {abs($planned - $wanted) < 0.005}] "the flow's utilization setting is $planned"
}

# layers: the flow's settings, pins, and every wire and via of the DEF
set top_name [dict get $target top_layer]
set top_layer [level_of $top_name]
set layer_settings {}
foreach name [settings eval {array names flow *layer*}] {
  lappend layer_settings "flow($name)" [settings eval [list set flow($name)]]
}
set above {}
foreach {name value} $layer_settings {
  foreach layer [regexp -all -inline {met[0-9]} $value] {
    if {[level_of $layer] > $top_layer} {
      lappend above "$name ($value)"
    }
  }
}
result layer_settings [expr {[llength $layer_settings] > 0 && [llength $above] == 0}] \
  "[expr {[llength $layer_settings] / 2}] settings name layers, [llength $above] above $top_name [join $above {, }]"

set pins_above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend pins_above [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $pins_above] == 0}] \
  "[llength [lsort -unique $pins_above]] pins above $top_name [lrange [lsort -unique $pins_above] 0 9]"

proc via_levels {name} {
  if {[info exists ::via_cache($name)]} {
    return $::via_cache($name)
  }
  set via [$::block findVia $name]
  if {$via eq "NULL" || $via eq ""} {
    set via [$::tech findVia $name]
  }
  set levels {}
  if {$via ne "NULL" && $via ne ""} {
    foreach box [$via getBoxes] {
      lappend levels [[$box getTechLayer] getRoutingLevel]
    }
  }
  set ::via_cache($name) $levels
  return $levels
}

# Routing is read from the DEF text, since a placed DEF has none and the check still holds.
set wire_levels {}
set supply_levels {}
set wires 0
set channel [open $def_file]
set section ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(SPECIALNETS|NETS)\s} $line -> name]} {
    set section $name
    continue
  }
  if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)} $line] {
    set routing_level [level_of $layer]
    if {$routing_level > 0} {
      dict incr wire_levels $routing_level
      if {$section eq "SPECIALNETS"} {
        dict incr supply_levels $routing_level
      }
      incr wires
    }
  }
  foreach {-> name} [regexp -all -inline {\)\s+([A-Za-z_][^\s();]*)} $line] {
    foreach routing_level [via_levels $name] {
      if {$routing_level > 0} {
        dict incr wire_levels $routing_level
      }
    }
  }
}
close $channel
set wire_top 0
foreach routing_level [dict keys $wire_levels] {
  set wire_top [expr {max($wire_top, $routing_level)}]
}
result wire_layers [expr {$wire_top <= $top_layer}] \
  "$wires wire segments, [highest_name $wire_top] the highest, limit $top_name"

# the quad's grid ends on its met4 supply pins, and the top owns the met5 grid
set supply_top 0
foreach routing_level [dict keys $supply_levels] {
  set supply_top [expr {max($supply_top, $routing_level)}]
}
result supply_layer [expr {$supply_top == $top_layer}] "the grid's highest layer is [highest_name $supply_top]"

# pin sides
proc side_of {bterm} {
  set die $::die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        return west
      }
      if {[$box xMax] >= [$die xMax]} {
        return east
      }
      if {[$box yMin] <= [$die yMin]} {
        return south
      }
      if {[$box yMax] >= [$die yMax]} {
        return north
      }
      return inside
    }
  }
  return unplaced
}

proc wanted_side {level name} {
  if {$level eq "zrf_top"} {
    switch -glob $name {
      core_clk { return south }
      hit_* - trk_* - core_* { return west }
      res_* { return east }
      ahb_* - fab_* { return north }
      scan_* - test_* { return south }
    }
    return ""
  }
  if {[regexp {^mask_data\[([0-9]+)\]$} $name -> index]} {
    return [expr {$index < 64 ? "north" : "south"}]
  }
  # the quad's results leave at the east end of its south edge, straight into the spine
  switch -glob $name {
    ring_* - trk_* - mask_* - res_* - core_clk - rst_n - scan_* { return south }
  }
  return ""
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side [side_of $bterm]
  set wanted [wanted_side $level $name]
  if {$wanted eq "" || $side ne $wanted} {
    lappend misplaced "$name on $side (wanted [expr {$wanted eq "" ? "no rule" : $wanted}])"
  }
}
result pin_sides [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
  "$signal_pins signal pins, [llength $misplaced] misplaced [join [lrange $misplaced 0 9] {; }]"

# blocks: macro orientations, rows, halos and channels at the top
set blocks {}
foreach inst [$block getInsts] {
  if {[is_block $inst]} {
    dict set blocks [$inst getName] $inst
  }
}

proc find_blocks {pattern} {
  set found {}
  dict for {name inst} $::blocks {
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

if {$level eq "zrf_top"} {
  # the outline, macros included: a 2:1 landscape rectangle under 7 mm2
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr {$width / $height}]
  set area [expr {$width * $height / 1e6}]
  result outline [expr {abs($ratio - 2.0) <= 0.01 && $area < 7.0}] \
    [format "%.1f x %.1f um, %.3f mm2, ratio %.3f" $width $height $area $ratio]

  set quads {}
  for {set q 0} {$q < 4} {incr q} {
    lappend quads [lindex [find_blocks "u_quad$q"] 0]
  }
  set orientation_faults {}
  for {set q 0} {$q < 4} {incr q} {
    set quad [lindex $quads $q]
    foreach half {a b} wanted {R0 MX} {
      set macro [find_blocks "u_mask_q${q}_${half}*"]
      if {[llength $macro] != 1 || $quad eq ""} {
        lappend orientation_faults "u_mask_q${q}_$half or u_quad$q not found once"
        continue
      }
      set box [$macro getBBox]
      set quad_box [$quad getBBox]
      if {[$macro getOrient] ne $wanted} {
        lappend orientation_faults "[$macro getName] [$macro getOrient] (wanted $wanted)"
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$middle < [$quad_box xMin] || $middle > [$quad_box xMax]} {
        lappend orientation_faults "[$macro getName] is not in the column of u_quad$q"
      }
      if {($half eq "a" && [$box yMin] < [$quad_box yMax]) || ($half eq "b" && [$box yMax] > [$quad_box yMin])} {
        lappend orientation_faults "[$macro getName] is not [expr {$half eq "a" ? "above" : "below"}] u_quad$q"
      }
    }
  }
  set table [find_blocks "u_offset_table*"]
  if {[llength $table] != 1} {
    lappend orientation_faults "u_offset_table not found once"
  } else {
    if {[$table getOrient] ni {R90 R270 MXR90 MYR90}} {
      lappend orientation_faults "[$table getName] [$table getOrient] (wanted a quarter turn)"
    }
    set quad0 [lindex $quads 0]
    if {$quad0 ne "" && [[$table getBBox] xMax] > [[$quad0 getBBox] xMin]} {
      lappend orientation_faults "[$table getName] is not west of u_quad0"
    }
  }
  result macros [expr {[llength $orientation_faults] == 0}] \
    "[dict size $blocks] blocks, [llength $orientation_faults] faults [join $orientation_faults {; }]"

  # channels between neighbouring quads
  set channel_faults {}
  set widths {}
  if {"" in $quads} {
    lappend channel_faults "not all four quads are placed"
  } else {
    set sorted [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $quads]
    for {set i 0} {$i < 3} {incr i} {
      set west [[lindex $sorted $i] getBBox]
      set east [[lindex $sorted [expr {$i + 1}]] getBBox]
      set gap [microns [expr {[$east xMin] - [$west xMax]}]]
      lappend widths [format %.2f $gap]
      if {$gap > 40.0 || $gap < 0} {
        lappend channel_faults "[format %.2f $gap] um between [[lindex $sorted $i] getName] and\
          [[lindex $sorted [expr {$i + 1}]] getName]"
      }
      if {[$west yMin] != [$east yMin]} {
        lappend channel_faults "[[lindex $sorted $i] getName] and its east neighbour are not in one row"
      }
    }
  }
  result channels [expr {[llength $channel_faults] == 0}] "widths [join $widths {, }] um [join $channel_faults {; }]"

  # no standard cell inside a block's keep-out
  set halo [setting macro_halo]
  if {$halo eq ""} {
    result halos 0 "the flow sets no macro halo"
  } else {
    set margin [expr {round($halo * $dbu)}]
    set keep_outs {}
    dict for {name inst} $blocks {
      set box [$inst getBBox]
      lappend keep_outs [list $name [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set intruders {}
    foreach inst [$block getInsts] {
      if {[is_block $inst] || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$inst getBBox]
      foreach keep_out $keep_outs {
        lassign $keep_out name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend intruders "[$inst getName] at $name"
        }
      }
    }
    result halos [expr {[llength $intruders] == 0}] \
      "$halo um around [dict size $blocks] blocks, [llength $intruders] cells inside [join [lrange $intruders 0 4] {; }]"
  }

  set channel_width [setting channel_width]
  result channel_plan [expr {$channel_width ne "" && $channel_width <= 40.0}] "the flow's channel width is $channel_width um"

  proc first_register {net depth} {
    set nets [list $net]
    for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
    return ""
  }

  # Release bits: a kept tie cell and gate for each bit of the ID, the gate
  # taking its bit from its own tie cell, both beside the block of read data
  # registers that the gates feed.
  set wanted_bits [setting release_bits]
  set reach [setting release_reach]
  set release_faults {}
  set ties {}
  set gates {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_regs\.g_release\[([0-9]+)\]\.u_bit\.(u_tie|u_gate)$} $name -> bit part]} {
      set master [[$inst getMaster] getName]
      if {$part eq "u_tie" && $master eq "sky130_fd_sc_hd__conb_1"} {
        dict set ties $bit $inst
      } elseif {$part eq "u_gate" && $master eq "sky130_fd_sc_hd__a21o_1"} {
        dict set gates $bit $inst
      } else {
        lappend release_faults "$name is a $master"
      }
    }
  }
  set registers {}
  dict for {bit gate} $gates {
    set tie [expr {[dict exists $ties $bit] ? [dict get $ties $bit] : ""}]
    set bit_net [[$gate findITerm A2] getNet]
    if {$tie eq "" || $bit_net eq "NULL" || ([[$tie findITerm HI] getNet] ne $bit_net && [[$tie findITerm LO] getNet] ne $bit_net)} {
      lappend release_faults "release bit $bit does not take its value from its own tie cell"
    }
    set register [first_register [[$gate findITerm X] getNet] 6]
    if {$register eq ""} {
      lappend release_faults "release bit $bit feeds no register within six gates"
    } else {
      lappend registers $register
    }
  }
  if {$wanted_bits eq "" || $reach eq ""} {
    lappend release_faults "the flow sets no release bit count or reach"
  } elseif {[dict size $ties] != $wanted_bits || [dict size $gates] != $wanted_bits} {
    lappend release_faults "[dict size $ties] tie cells and [dict size $gates] gates, wanted $wanted_bits of each"
  }
  if {[llength $registers] == 0} {
    lappend release_faults "the release gates feed no register"
  } else {
    set boxes [lmap register $registers { $register getBBox }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set farthest 0.0
    foreach inst [concat [dict values $ties] [dict values $gates]] {
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] eq "NONE"} {
        lappend release_faults "[$inst getName] is not placed"
        continue
      }
      set dx [expr {max(0, $x0 - [$box xMax], [$box xMin] - $x1)}]
      set dy [expr {max(0, $y0 - [$box yMax], [$box yMin] - $y1)}]
      set distance [microns [expr {hypot($dx, $dy)}]]
      set farthest [expr {max($farthest, $distance)}]
      if {$reach ne "" && $distance > $reach} {
        lappend release_faults "[$inst getName] stands [format %.1f $distance] um from the read data registers"
      }
    }
  }
  result release_bits [expr {[llength $release_faults] == 0}] \
    "[dict size $ties] tie cells and [dict size $gates] gates, [llength $registers] read data registers,\
      farthest [expr {[info exists farthest] ? [format %.1f $farthest] : "none"}] um (limit $reach um) [join [lrange $release_faults 0 4] {; }]"
} else {
  result macros [expr {[dict size $blocks] == 0}] "[dict size $blocks] blocks in the quad"
}

# scan chains against the chain map
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$iterm eq "NULL" || $iterm eq ""} {
      return "none"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
      set iterm [$cell findITerm A]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      return [$cell getName]
    }
  }
  return "too deep"
}

if {![file readable $chain_file]} {
  result chains 0 "no chain map $chain_file"
  finish
}
set chains {}
set columns {chain 0 position 1 instance 2 domain 3}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  set fields [split [string trim $line] \t]
  if {[llength $fields] < 4 || [string index $line 0] eq "#"} {
    continue
  }
  if {![string is integer -strict [lindex $fields [dict get $columns position]]]} {
    set index 0
    foreach field $fields {
      switch -glob [string tolower $field] {
        chain { dict set columns chain $index }
        position { dict set columns position $index }
        instance { dict set columns instance $index }
        *domain* - clock* { dict set columns domain $index }
      }
      incr index
    }
    continue
  }
  dict lappend chains [lindex $fields [dict get $columns chain]] \
    [list [lindex $fields [dict get $columns instance]] [lindex $fields [dict get $columns domain]]]
}
close $channel

# the chain map names instances without the escapes of the database
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set chain_faults {}
set all_roots {}
set listed {}
set lengths {}
dict for {chain members} $chains {
  set length [llength $members]
  lappend lengths "$chain:$length"
  if {$length > 700} {
    lappend chain_faults "chain $chain holds $length flops"
  }
  set domains [lsort -unique [lmap member $members { lindex $member 1 }]]
  if {[llength $domains] != 1} {
    lappend chain_faults "chain $chain lists the domains $domains"
  }
  set roots {}
  foreach member $members {
    set name [lindex $member 0]
    if {[dict exists $listed $name]} {
      lappend chain_faults "$name is in chains [dict get $listed $name] and $chain"
    }
    dict set listed $name $chain
    if {[string match "u_quad*" $name] && $level eq "zrf_top"} {
      lappend chain_faults "chain $chain reaches into $name"
      continue
    }
    if {![dict exists $by_name $name]} {
      lappend chain_faults "chain $chain lists $name, which the DEF lacks"
      continue
    }
    dict set roots [clock_root [dict get $by_name $name]] 1
  }
  lappend all_roots {*}[dict keys $roots]
  if {[dict size $roots] != 1} {
    lappend chain_faults "the flops of chain $chain hang on the clock roots [dict keys $roots]"
  }
}
set scan_flops 0
set unlisted {}
foreach inst [$block getInsts] {
  if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    incr scan_flops
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $listed $name]} {
      lappend unlisted $name
    }
  }
}
if {[llength $unlisted] > 0} {
  lappend chain_faults "[llength $unlisted] scan flops are in no chain: [join [lrange $unlisted 0 4] {, }]"
}
set wanted_chains [dict get $target chains]
if {[dict size $chains] != $wanted_chains} {
  lappend chain_faults "[dict size $chains] chains, wanted $wanted_chains"
}
result chains [expr {[llength $chain_faults] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops in [join $lengths { }], clock roots [join [lsort -unique $all_roots] {, }]\
    [join [lrange $chain_faults 0 9] {; }]"

finish
