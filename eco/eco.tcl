source flow/lib/flow.tcl
source flow/zrf_top/setup.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
set eco_dir $flow(dir)

# the finished release 1.0 database
read_db $::env(BASE_DB)
read_libraries
set_cut_resistance
set clock_tree_built 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_constraints
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
foreach {layer adjustment} $flow(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]

# Every 1.0 cell but the fill keeps its place, which is compared at the end.
set fill_masters $flow(fill_cells)
set base_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
remove_fillers
global_route -start_incremental

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_of {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: nothing drives [$net getName]"
}

# the register that drives a net of its name
proc register_of {name} {
  return [[driver_of [net_of $name]] getInst]
}

set new_cells {}
set new_nets {}
set touched_nets {}

# Names keep the database's form, in which a bracket of a flattened name is
# escaped, so that they read back from DEF, Verilog and SPEF unchanged.
proc new_net {name} {
  set net [odb::dbNet_create $::block [escaped $name]]
  lappend ::new_nets $net
  return $net
}

# the mean location of the cells that drive some nets
proc drivers_centre {nets} {
  set x 0
  set y 0
  foreach net $nets {
    lassign [[[driver_of $net] getInst] getLocation] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# a new cell, placed first on a location or on that of a cell that it works with
proc new_cell {master name near connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] [escaped $name]]
  foreach {pin net} $connections {
    if {[lsearch -exact $::new_nets $net] < 0 && [lsearch -exact $::touched_nets $net] < 0} {
      lappend ::touched_nets $net
    }
    [$inst findITerm $pin] connect $net
  }
  if {[llength $near] == 2} {
    $inst setLocation {*}$near
  } else {
    $inst setLocation {*}[$near getLocation]
  }
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# a pin of a 1.0 cell taken off its net and onto another
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {[lsearch -exact $::touched_nets $old] < 0} {
    lappend ::touched_nets $old
  }
  $iterm disconnect
  $iterm connect $net
}

# the loads that a net reaches through buffers and inverters, with their polarity
proc leaf_loads {net {inverted 0}} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)_} $master -> clock kind]} {
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      lappend leaves {*}[leaf_loads [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  return $leaves
}

# the registers in the fan-out cone of a cell, up to a depth of logic levels
proc cone_registers {inst depth} {
  set registers {}
  set level [list $inst]
  set seen [dict create]
  for {set step 0} {$step < $depth && [llength $level] > 0} {incr step} {
    set next {}
    foreach cell $level {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          set load [$iterm getInst]
          if {[$iterm isOutputSignal] || [dict exists $seen [$load getName]]} {
            continue
          }
          dict set seen [$load getName] 1
          if {[[$load getMaster] isSequential]} {
            lappend registers $load
          } else {
            lappend next $load
          }
        }
      }
    }
    set level $next
  }
  return $registers
}

# ID register select: an accepted aligned word read of offset 0x018, that is a
# request seen in the idle state with address 0x0018, size 2 and no write.
set state_low {}
foreach bit {15 14 13 12 11 10 9 8 7 6 5 2 1 0} {
  lappend state_low [net_of "u_ahb.bridge_addr\[$bit\]"]
}
lappend state_low [net_of "u_ahb.bridge_size\[2\]"] [net_of "u_ahb.bridge_size\[0\]"] [net_of u_ahb.bridge_write] \
  [net_of "u_regs.state_q\[1\]"] [net_of "u_regs.state_q\[0\]"]
set state_high [list [net_of "u_ahb.bridge_addr\[4\]"] [net_of "u_ahb.bridge_addr\[3\]"] [net_of "u_ahb.bridge_size\[1\]"]]
set request [net_of u_regs.u_request_sync.stage2_q]

# Each gate of the select starts at the centre of what drives it, so that the
# long wires are the few between the gates rather than the weak registers' own.

set zero_terms {}
foreach group {0 1 2 3} {
  set net [new_net u_regs.id_select_zero_$group]
  lassign [lrange $state_low [expr {4 * $group}] [expr {4 * $group + 3}]] a b c d
  new_cell nor4_1 u_regs.id_select_nor_$group [drivers_centre [list $a $b $c $d]] [list A $a B $b C $c D $d Y $net]
  lappend zero_terms $net
}
set net [new_net u_regs.id_select_zero_4]
lassign [lrange $state_low 16 18] a b c
new_cell nor3_1 u_regs.id_select_nor_4 [drivers_centre [list $a $b $c]] [list A $a B $b C $c Y $net]
lappend zero_terms $net

set low_part [new_net u_regs.id_select_low]
new_cell and4_1 u_regs.id_select_and_0 [drivers_centre [lrange $zero_terms 0 3]] [list A [lindex $zero_terms 0] B [lindex $zero_terms 1] \
  C [lindex $zero_terms 2] D [lindex $zero_terms 3] X $low_part]
set high_part [new_net u_regs.id_select_high]
new_cell and4_1 u_regs.id_select_and_1 [drivers_centre [concat [lindex $zero_terms 4] $state_high]] [list A [lindex $zero_terms 4] B [lindex $state_high 0] \
  C [lindex $state_high 1] D [lindex $state_high 2] X $high_part]
set id_select [new_net u_regs.id_select]
new_cell and3_4 u_regs.id_select_and_2 [drivers_centre [list $low_part $high_part $request]] [list A $low_part B $high_part C $request X $id_select]

# The release bits [15:0] each pass a kept tie cell and gate into the read
# data, so that a later release changes a bit by moving the gate's A2 from one
# tie output to the other. The block code bits [31:16] that are 1 join the read
# data through an OR, and the error flag is cleared for the read.
set block_code 0x5A52
set release 0x0101
for {set bit 0} {$bit < 32} {incr bit} {
  set register [register_of "u_regs.bridge_rdata\[$bit\]"]
  set data [$register findITerm D]
  set response [$data getNet]
  set joined [new_net "u_regs.release_data\[$bit\]"]
  if {$bit < 16} {
    set prefix "u_regs.g_release\[$bit\].u_bit"
    set high [new_net $prefix.high]
    set low [new_net $prefix.low]
    new_cell conb_1 $prefix.u_tie $register [list HI $high LO $low]
    set tie [expr {(($release >> $bit) & 1) ? $high : $low}]
    new_cell a21o_1 $prefix.u_gate $register [list A1 $id_select A2 $tie B1 $response X $joined]
  } elseif {($block_code >> ($bit - 16)) & 1} {
    new_cell or2_1 "u_regs.id_code\[$bit\]" $register [list A $response B $id_select X $joined]
  } else {
    set joined ""
  }
  if {$joined ne ""} {
    move_pin $data $joined
  }
}
set register [register_of u_regs.bridge_error]
set data [$register findITerm D]
set cleared [new_net u_regs.id_error]
new_cell and2b_1 u_regs.id_error_clear $register [list A_N $id_select B [$data getNet] X $cleared]
move_pin $data $cleared

# STATUS.BIST_DONE masked by the registered busy flag. Of the loads of the done
# flag, the one whose cone reaches read data bit 2 is the STATUS read.
set status_register [register_of "u_regs.bridge_rdata\[2\]"]
set status_load ""
foreach leaf [leaf_loads [net_of u_bist.done_q]] {
  lassign $leaf iterm inverted
  if {!$inverted && [lsearch -exact [cone_registers [$iterm getInst] 6] $status_register] >= 0} {
    if {$status_load ne ""} {
      error "ECO: the done flag reaches STATUS through more than one load"
    }
    set status_load $iterm
  }
}
if {$status_load eq ""} {
  error "ECO: no load of the done flag reaches STATUS"
}
set masked [new_net u_regs.bist_done_read]
new_cell and2b_1 u_regs.bist_done_mask [$status_load getInst] \
  [list A_N [net_of u_regs.bist_busy_q] B [$status_load getNet] X $masked]
move_pin $status_load $masked
puts "ECO: STATUS read of the done flag at [[$status_load getInst] getName]/[[$status_load getMTerm] getName]"

# New cells take the free sites nearest their first place, while every 1.0
# cell stays locked where it is.
proc lock_base {} {
  set ::kept_status [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_places [$inst getName]]} {
      continue
    }
    dict set ::kept_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

proc unlock_base {} {
  dict for {name status} $::kept_status {
    [$::block findInst $name] setPlacementStatus $status
  }
}

lock_base
detailed_placement
unlock_base
check_placement

# The wires of the nets whose pins changed are destroyed and routed again,
# with those of the new nets.
set open_nets [dict create]
foreach net [concat $new_nets $touched_nets] {
  dict set open_nets [$net getName] 1
}
lassign [split $flow(signal_layers) -] bottom top
set rerouted [dict create]

proc route_open_nets {round} {
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::open_nets $name] || ([$net getWire] eq "NULL" && [$net getSigType] eq "SIGNAL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted $name 1
    }
  }
  global_route -end_incremental -congestion_report_file $::eco_dir/reports/eco_congestion_$round.rpt
  detailed_route -bottom_routing_layer $::bottom -top_routing_layer $::top \
    -output_drc $::eco_dir/reports/eco_drc.rpt -verbose 1 {*}[flow_hook detail_route]
  extract_corners $::eco_dir/eco_routed_$round
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
}

route_open_nets 1
set violations [electrical_violations]
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $eco_dir/reports/eco_routed_electrical.txt w]
puts $report $text
close $report
puts "ECO: routed, [slack_summary], $violations electrical violations"

# Repair, where needed, may act on the new cells and nets alone, and its
# changes are routed in a round of their own.
if {$violations > 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $flow(static_slew_margin)
  repair_timing -setup -setup_margin $flow(setup_margin)
  repair_timing -hold -hold_margin $flow(hold_margin)
  lock_base
  detailed_placement
  unlock_base
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  route_open_nets 2
  puts "ECO: repaired, [slack_summary], [electrical_violations] electrical violations"
}
check_antennas -report_file $eco_dir/reports/eco_antennas.rpt

# fill and supplies, as the finish stage does
filler_placement $flow(fill_cells)
global_connect
check_placement

# No 1.0 cell may have moved, changed orientation or gone.
set moved 0
set resized {}
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ECO: 1.0 cell $name was removed"
    incr moved
    continue
  }
  lassign $place location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "ECO: 1.0 cell $name moved"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
}
foreach line $resized {
  puts "ECO: resized $line"
}

save_stage finish
write_verilog -remove_cells $flow(fill_cells) [stage_file finish v]
extract_corners $eco_dir/08_finish
set added 0
set report [open $eco_dir/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $base_places [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} {
    puts $report "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    incr added
  }
}
close $report
puts "ECO: $added cells added, $moved 1.0 cells moved or removed, [llength $resized] resized,\
  [dict size $rerouted] nets routed again, [drc_count $eco_dir/reports/eco_drc.rpt] router violations"
puts "ECO: [slack_summary]"

# A moved 1.0 cell, a router violation or a timing miss fails the stage.
set violations [drc_count $eco_dir/reports/eco_drc.rpt]
if {$moved > 0 || $violations > 0 || [sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  error "ECO: $moved 1.0 cells moved or removed, $violations router violations, [slack_summary]"
}
