proc scan_master_name {master} {
  set name [$master getName]
  if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} $name -> library cell]} {
    return ""
  }
  return "${library}s$cell"
}

proc scan_is_flop {master} {
  regexp {__s?e?df[a-z]+_[0-9]+$} [$master getName]
}

proc scan_is_scan_flop {master} {
  regexp {__se?df[a-z]+_[0-9]+$} [$master getName]
}

proc scan_net {name} {
  set net [$::scan_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
  }
  return $net
}

proc scan_port_net {name} {
  set port [$::scan_block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "scan: port $name has no net"
  }
  return $net
}

proc scan_tie_low {name} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
  set inst [odb::dbInst_create $::scan_block $master $name]
  set net [scan_net $name]
  [$inst findITerm LO] connect $net
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]]}
}

proc scan_flop_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc scan_swap {{keep_pattern *stage1_q*}} {
  set ::scan_block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set tie [scan_tie_low scan_data_tie]

  # pick the flops and their twins
  set swaps {}
  set kept {}
  set missing {}
  set already 0
  foreach inst [$::scan_block getInsts] {
    set master [$inst getMaster]
    if {![scan_is_flop $master]} {
      continue
    }
    if {[scan_is_scan_flop $master]} {
      incr already
      continue
    }
    if {[string match $keep_pattern [scan_flop_name $inst]]} {
      lappend kept [scan_flop_name $inst]
      continue
    }
    set twin [$db findMaster [scan_master_name $master]]
    if {$twin eq "NULL"} {
      lappend missing [$master getName]
      continue
    }
    lappend swaps $inst $twin
  }
  if {[llength $missing] > 0} {
    error "scan swap: no scan twin in the library for [lsort -unique $missing]"
  }

  # Each twin is a new instance under the old name, since the odb master swap
  # refuses masters with more pins.
  foreach {inst twin} $swaps {
    set name [$inst getName]
    set module [$inst getModule]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net [$iterm isSpecial]
      }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $::scan_block $twin $name 0 $module]
    foreach {pin net special} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan swap: [$twin getName] has no pin $pin for $name"
      }
      $iterm connect $net
      if {$special} {
        $iterm setSpecial
      }
    }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $tie
    if {$status ne "NONE"} {
      $inst setOrient $orientation
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
  }

  puts "scan swap: [expr {[llength $swaps] / 2}] flops to scan twins, $already scan flops already,\
    [llength $kept] synchronizer first stages kept"
  foreach name [lsort $kept] {
    puts "scan swap: kept $name"
  }
}

proc scan_clock_root {net} {
  if {[info exists ::scan_roots($net)]} {
    return $::scan_roots($net)
  }
  set root [list "" 0]
  set ports [$net getBTerms]
  set driver [scan_driver $net]
  if {[llength $ports] > 0 && $driver eq "NULL"} {
    set root [list [[lindex $ports 0] getName] 0]
  } elseif {$driver ne "NULL"} {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    set input ""
    set inverting 0
    if {[regexp {__(clk)?(buf|dlybuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} $cell]} {
      set input A
    } elseif {[regexp {__(clk)?inv[a-z]*_[0-9]+$} $cell]} {
      set input A
      set inverting 1
    } elseif {[regexp {__s?dlclkp_[0-9]+$} $cell]} {
      set input CLK
    }
    if {$input eq ""} {
      set root [list [scan_flop_name $inst] 0]
    } else {
      set upstream [[$inst findITerm $input] getNet]
      if {$upstream ne "NULL"} {
        lassign [scan_clock_root $upstream] name parity
        set root [list $name [expr {$parity ^ $inverting}]]
      }
    }
  }
  set ::scan_roots($net) $root
  return $root
}

# Hilbert index of a grid point, with the curve running from the south-west
# corner to the south-east corner of a square of 2^order points a side.
proc scan_hilbert {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_is_tie {iterm} {
  string match *__conb_* [[[$iterm getInst] getMaster] getName]
}

# Connect the scan_out port to the chain end in place of its tie. A buffer
# that the synthesis put between tie and port is kept, any other port net is
# moved off the tie onto a new buffer, because after buffer removal one tie
# net can serve several ports and flops.
proc scan_connect_out {chain last} {
  set name "scan_out\[$chain\]"
  set port [$::scan_block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [scan_driver $net]}]
  if {$driver ne "NULL" && ![scan_is_tie $driver]} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set source [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [scan_driver [$input getNet]]}]
    if {$source eq "NULL" || ![scan_is_tie $source]} {
      error "scan stitch: $name is driven by [scan_flop_name $inst], not by a tie"
    }
    if {[scan_loads $net] == 1} {
      $input disconnect
      $input connect $last
      return
    }
  }
  # The netlist writer connects a port only to the net of its own name.
  if {$net ne "NULL"} {
    $port disconnect
    if {[$net getName] eq $name} {
      $net rename "scan_out_tie_$chain"
    }
  }
  set net [odb::dbNet_create $::scan_block $name]
  $port connect $net
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set buffer [odb::dbInst_create $::scan_block $master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $last
  [$buffer findITerm X] connect $net
}

proc scan_remove_idle_ties {} {
  foreach inst [$::scan_block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        if {[scan_loads $net] > 0} {
          set used 1
        }
        lappend nets $net
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Each domain is {name root first count}: the flops whose clock traces back to
# a port or cell matching root form count chains on scan_in/scan_out bits
# first to first + count - 1.
proc scan_stitch {map_file domains {max_length 700} {keep_pattern *stage1_q*}} {
  set ::scan_block [ord::get_db_block]
  set dbu [$::scan_block getDbUnitsPerMicron]
  array unset ::scan_roots

  # flops by clock domain
  set unplaced 0
  set strays {}
  foreach domain $domains {
    set flops([lindex $domain 0]) {}
  }
  foreach inst [$::scan_block getInsts] {
    if {![scan_is_scan_flop [$inst getMaster]]} {
      continue
    }
    if {[string match $keep_pattern [scan_flop_name $inst]]} {
      error "scan stitch: [scan_flop_name $inst] is a synchronizer first stage and must stay out of the chains"
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      error "scan stitch: [scan_flop_name $inst] has no rising-edge clock pin"
    }
    set net [$clock getNet]
    if {$net eq "NULL"} {
      error "scan stitch: [scan_flop_name $inst] has no clock"
    }
    lassign [scan_clock_root $net] root parity
    if {$parity} {
      error "scan stitch: [scan_flop_name $inst] is clocked through an odd number of inverters from $root"
    }
    set found 0
    foreach domain $domains {
      lassign $domain name pattern
      if {[string match $pattern $root]} {
        lappend flops($name) $inst
        set found 1
        break
      }
    }
    if {!$found} {
      lappend strays "[scan_flop_name $inst] ($root)"
    }
  }
  if {$unplaced > 0} {
    error "scan stitch: $unplaced scan flops are not placed"
  }
  if {[llength $strays] > 0} {
    error "scan stitch: [llength $strays] scan flops in no listed domain, such as [lrange $strays 0 4]"
  }

  # Flops are ordered along a Hilbert curve over the core rather than row by
  # row, so that each chain keeps to one compact region where blocks and
  # macros cut the rows apart.
  set core [$::scan_block getCoreArea]
  set side [expr {max([$core dx], [$core dy])}]
  set order 12
  set cell_size [expr {double($side) / (1 << $order)}]
  set limit [expr {(1 << $order) - 1}]
  set map [open $map_file w]
  puts $map "chain\tposition\tinstance\tdomain"
  foreach domain $domains {
    lassign $domain name pattern first count
    set keyed {}
    foreach inst $flops($name) {
      set box [$inst getBBox]
      set x [expr {min($limit, max(0, int(([$box xCenter] - [$core xMin]) / $cell_size)))}]
      set y [expr {min($limit, max(0, int(([$box yCenter] - [$core yMin]) / $cell_size)))}]
      lappend keyed [list [scan_hilbert $order $x $y] [$inst getName] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }]

    # balanced cut
    set total [llength $ordered]
    set base [expr {$total / $count}]
    set extra [expr {$total % $count}]
    if {$base + ($extra > 0) > $max_length} {
      error "scan stitch: $total $name flops need more than $count chains of $max_length"
    }
    set start 0
    for {set k 0} {$k < $count} {incr k} {
      set length [expr {$base + ($k < $extra)}]
      set chain [expr {$first + $k}]
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
      if {$length == 0} {
        error "scan stitch: chain $chain of $name is empty"
      }

      # links from scan_in through every flop
      set previous [scan_port_net "scan_in\[$chain\]"]
      if {[scan_loads $previous] > 1} {
        error "scan stitch: scan_in\[$chain\] already drives a load"
      }
      set wire 0
      set last_box ""
      set position 0
      foreach inst $members {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set output [$inst findITerm Q]
        if {$output eq "NULL"} {
          error "scan stitch: [scan_flop_name $inst] has no Q"
        }
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [scan_net "scan_chain_${chain}_$position"]
          $output connect $previous
        }
        set box [$inst getBBox]
        if {$last_box ne ""} {
          set wire [expr {$wire + abs([$box xCenter] - [$last_box xCenter]) + abs([$box yCenter] - [$last_box yCenter])}]
        }
        set last_box $box
        puts $map "$chain\t$position\t[scan_flop_name $inst]\t$name"
        incr position
      }

      # the RTL's tie on scan_out gives way to the last flop
      scan_connect_out $chain $previous
      puts [format "scan chain %d: %d flops, %s, scan_in\[%d\] to scan_out\[%d\], links %.2f mm" \
        $chain $length $name $chain $chain [expr {$wire / $dbu / 1000.0}]]
    }
  }
  close $map

  set tie [$::scan_block findNet scan_data_tie]
  if {$tie ne "NULL" && [scan_loads $tie] > 0} {
    error "scan stitch: [scan_loads $tie] scan flops are left on the tie"
  }
  scan_remove_idle_ties
}
