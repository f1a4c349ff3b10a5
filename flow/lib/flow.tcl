set flow(design) $::env(DESIGN)
set flow(stage) $::env(STAGE)
set flow(dir) $::env(FLOW_BUILD)/$flow(design)
set flow(reports) $flow(dir)/reports
file mkdir $flow(reports)

set flow(stages) {synth floorplan place cts grt drt eco finish}
set flow(scripts) {
  floorplan floorplan.tcl
  place place.tcl
  cts clock.tcl
  grt global_route.tcl
  drt detail_route.tcl
  eco eco.tcl
  finish finish.tcl
  timing timing.tcl
  views views.tcl
}

# defaults that a block's setup.tcl may change
set flow(corners) {slow fast}
set flow(liberty,slow) [list $::env(SLOW_LIB)]
set flow(liberty,fast) [list $::env(FAST_LIB)]
set flow(liberty,typical) [list $::env(TYPICAL_LIB)]
set flow(rc_rules,slow) $::env(RC_RULES_SLOW)
set flow(rc_rules,fast) $::env(RC_RULES_FAST)
set flow(rc_rules,typical) $::env(RC_RULES_TYPICAL)
set flow(extra_lefs) {}
set flow(dont_use) $::env(DONT_USE)
set flow(clock_cells) $::env(CLOCK_CELLS)
set flow(free_inputs) {}

# wire estimates before extraction use the platform's correlated layer values, scaled to each corner by the
# ratio of sky130A's max and min extraction rules to its nominal ones (resistance and capacitance).
set flow(rc_scale,slow) {1.34 1.08}
set flow(rc_scale,fast) {0.75 0.88}
set flow(rc_scale,typical) {1.0 1.0}

proc stage_number {stage} {
  return [format %02d [expr {[lsearch $::flow(stages) $stage] + 1}]]
}

proc stage_file {stage extension} {
  return $::flow(dir)/[stage_number $stage]_$stage.$extension
}

proc previous_stage {stage} {
  return [lindex $::flow(stages) [expr {[lsearch $::flow(stages) $stage] - 1}]]
}

proc stage_script {stage} {
  set name [dict get $::flow(scripts) $stage]
  set own flow/$::flow(design)/$name
  if {[file exists $own]} {
    return $own
  }
  return flow/lib/$name
}

# hooks of the place-and-route tool, in PNR_HOOKS, may add settings or options at these points.
proc flow_hook {name} {
  if {[info commands hook_$name] ne ""} {
    return [hook_$name]
  }
  return {}
}

# nets that the routers keep to a range of layers, where the tool can be told so
proc keep_layers {nets layers} {
  if {[info commands hook_net_layers] eq ""} {
    puts "FLOW: nothing keeps [llength $nets] nets to $layers"
    return
  }
  hook_net_layers $nets $layers
}

# Nets that the routers keep within factor times the half perimeter of their pins (a port's too), where the
# tool can be told so. Their wires go, so that the next routing takes them anew.
proc keep_short {nets factor} {
  if {[info commands hook_net_length] eq ""} {
    puts "FLOW: nothing keeps [llength $nets] nets short"
    return
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
    hook_net_length [sta::db_net_to_sta $net] [expr {max(20.0, $factor * $span)}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc read_libraries {{corners ""}} {
  if {$corners eq ""} {
    set corners $::flow(corners)
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::flow(liberty,$corner) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::flow(liberty,$corners) {
      read_liberty $lib
    }
  }
  set_dont_use $::flow(dont_use)
}

# the clock cells are barred everywhere but in the commands that build a tree
proc with_clock_cells {body} {
  unset_dont_use $::flow(clock_cells)
  set code [catch {uplevel 1 $body} result options]
  set_dont_use $::flow(clock_cells)
  return -options $options $result
}

# The platform's technology LEF gives the cuts no resistance, so each stage takes them from the kit's nominal
# technology LEF, as sign-off does.
proc set_cut_resistance {} {
  set source [open $::env(KIT_TECH_LEF)]
  set layer ""
  foreach line [split [read $source] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne ""} {
      set cut [[ord::get_db_tech] findLayer $layer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        $cut setResistance $ohms
      }
    }
  }
  close $source
}

proc open_stage {stage {corners ""}} {
  if {$stage eq "floorplan"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::flow(extra_lefs) {
      read_lef $lef
    }
    read_libraries $corners
    read_verilog [stage_file synth v]
    link_design $::flow(design)
  } else {
    read_db [stage_file [previous_stage $stage] odb]
    read_libraries $corners
  }
  set_cut_resistance
  set ::clock_tree_built [expr {[lsearch $::flow(stages) $stage] > [lsearch $::flow(stages) cts]}]

  # conb_1 abutting some cells breaks npc.2 in sky130
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  flow_hook open
}

# the flow times one view, the functional SDC with the inputs in flow(free_inputs) released from case
# analysis, so that scan shift paths between flops get hold repair in the functional clock.
proc read_constraints {{sdc ""}} {
  set free $::flow(free_inputs)
  if {$sdc eq ""} {
    set sdc $::flow(sdc)
  } else {
    set free {}
  }
  read_sdc $sdc
  foreach port $free {
    unset_case_analysis [get_ports $port]
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc set_wire_estimates {{corners ""}} {
  if {$corners eq ""} {
    set corners $::flow(corners)
  }
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $source] \n]
  close $source
  foreach corner $corners {
    lassign $::flow(rc_scale,$corner) resistance_scale capacitance_scale
    set where {}
    if {[llength $corners] > 1} {
      set where [list -corner $corner]
    }
    foreach line $lines {
      if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)$} $line -> kind layer values]} {
        set scaled [list -$kind $layer]
        if {[regexp -- {-capacitance\s+(\S+)} $values -> value]} {
          lappend scaled -capacitance [expr {$value * $capacitance_scale}]
        }
        if {[regexp -- {-resistance\s+(\S+)} $values -> value]} {
          lappend scaled -resistance [expr {$value * $resistance_scale}]
        }
        set_layer_rc {*}$scaled {*}$where
      }
    }
    set_wire_rc -signal -layers $::flow(signal_estimate_layers) {*}$where
    set_wire_rc -clock -layers $::flow(clock_estimate_layers) {*}$where
  }
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $unit / $unit}]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
}

# extraction runs once a corner with sky130A's rules for that corner, and each SPEF is read back to its scene.
proc extract_corners {prefix {corners ""}} {
  if {$corners eq ""} {
    set corners $::flow(corners)
  }
  foreach corner $corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::flow(rc_rules,$corner)
    write_spef ${prefix}_$corner.spef
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${prefix}_$corner.spef
    } else {
      read_spef ${prefix}_$corner.spef
    }
  }
}

# the RTL ties scan_out to 0 and the benches check it in every cycle, so each chain end reaches its port
# through an AND with scan_en, which keeps the port at 0 outside shift.
proc gate_scan_outputs {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
  set count 0
  foreach term [$block getBTerms] {
    if {![string match scan_out* [$term getName]]} {
      continue
    }
    set port_net [$term getNet]
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "gate_scan_outputs: nothing drives [$term getName]"
    }
    set chain_end [odb::dbNet_create $block scan_chain_end_$count]
    $driver disconnect
    $driver connect $chain_end
    set gate [odb::dbInst_create $block $master scan_out_gate_$count]
    [$gate findITerm A] connect $chain_end
    [$gate findITerm B] connect $enable
    [$gate findITerm X] connect $port_net
    incr count
  }
  puts "scan outputs: $count gated by scan_en"
}

proc drc_count {report} {
  set count 0
  if {[file exists $report]} {
    set source [open $report]
    foreach line [split [read $source] \n] {
      if {[string match "*violation type*" $line]} {
        incr count
      }
    }
    close $source
  }
  return $count
}

proc nanoseconds {seconds} {
  if {abs($seconds) > 1.0} {
    return "none"
  }
  return [format %.3f [expr {$seconds * 1e9}]]
}

# setup and hold by corner, in one line
proc slack_summary {} {
  set fields {}
  foreach scene [sta::scenes] {
    lappend fields "[$scene name] setup [nanoseconds [sta::worst_slack_scene $scene max]]\
      ([nanoseconds [sta::total_negative_slack_scene_cmd $scene max]]) hold [nanoseconds [sta::worst_slack_scene $scene min]]\
      ([nanoseconds [sta::total_negative_slack_scene_cmd $scene min]])"
  }
  return [join $fields ", "]
}

proc report_stage {stage} {
  set report [open $::flow(reports)/[stage_number $stage]_$stage.txt w]
  set cells [cell_area]
  set core [core_area]
  puts $report "instances [llength [[ord::get_db_block] getInsts]]"
  puts $report [format "cell area %.0f um2 of core %.0f um2 (%.1f%%)" $cells $core [expr {100.0 * $cells / $core}]]
  puts $report "worst slack (total negative slack) in ns: [slack_summary]"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach check {max min} {
      with_output_to_variable text {
        report_checks -path_delay $check -scenes $corner -group_path_count 5 -format end
      }
      puts $report "== $corner $check"
      puts $report $text
      with_output_to_variable text {
        report_checks -path_delay $check -scenes $corner -sort_by_slack -fields {slew capacitance fanout} -digits 3
      }
      puts $report $text
    }
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts $report "== electrical"
  puts $report $text
  close $report
  puts "[string toupper $stage]: [slack_summary]; cells [format %.0f $cells] um2, utilization [format %.1f [expr {100.0 * $cells / $core}]]%"
}

# A net that a clock buffer, delay cell or gate drives is a clock net, whether
# or not it is marked as one: synthesis leaves the gates' own outputs unmarked.
proc clock_cell_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__(clkbuf|clkdlybuf|clkinv|sdlclkp|dlclkp)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Test inputs that a level holds static by case analysis in every mode
# (flow(static_inputs), as pairs of port and value), which repair would
# otherwise never see.
proc static_inputs {} {
  if {[info exists ::flow(static_inputs)]} {
    return $::flow(static_inputs)
  }
  return {}
}

# An electrical repair of the data nets, with the static inputs' case lifted for
# that pass alone and set again before timing repair. It keeps a slew margin of
# flow(data_slew_margin) percent for the routes still to come and for sign-off's
# extraction: at the top that gave a net across the channel between two quads
# 55% more capacitance than the flow's (0.237 against 0.153 pF) and 53% more
# slew; in the quad, on the nets over 0.5 ns at the slow corner in the first
# layout timed against that limit, it gave 4% less slew than the flow's on
# average and at most 13% more.
# The nets that clock cells and gates drive are the tree's, and are left to
# the clock repair: a gate's output, which synthesis leaves unmarked, took a
# data buffer from this pass in the third release 1.2 run.
proc repair_data_slews {} {
  foreach {port value} [static_inputs] {
    unset_case_analysis [get_ports $port]
  }
  repair_data_design -slew_margin $::flow(data_slew_margin)
  foreach {port value} [static_inputs] {
    set_case_analysis $value [get_ports $port]
  }
}

# The electrical repair with the nets that clock cells and gates drive held from it, at every stage: they
# are the tree's. A gate's output, which synthesis leaves unmarked, otherwise takes data buffers, which then
# stand in the tree: in a release 1.2 trial the repair after global routing put one between each of seven
# gates of every quad and its leaves once the quad's constraints held 0.5 ns, and two into a branch of the
# top's tree.
proc repair_data_design {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] && [clock_cell_driven $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design {*}$args
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# The bound on data nets' slews after routing: flow(eco_data_slew_limit) where a level sets one, else
# flow(eco_slew_limit), which also bounds the clock tree's pins.
proc data_slew_bound {} {
  if {[info exists ::flow(eco_data_slew_limit)]} {
    return $::flow(eco_data_slew_limit)
  }
  return $::flow(eco_slew_limit)
}

# Data nets with pins over a limit, by default the data nets' bound after
# routing (data_slew_bound), the slew limit (flow(slew_limit)) less a margin,
# on the static nets too. The repair aims lower still, and these are the nets
# that it left over, mostly long detours. Clock nets, and the nets that clock
# cells and gates drive, are the tree's.
proc slew_violator_nets {{limit ""}} {
  if {$limit eq ""} {
    set limit [data_slew_bound]
  }
  foreach {port value} [static_inputs] {
    unset_case_analysis [get_ports $port]
  }
  set_max_transition $limit [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set_max_transition $::flow(slew_limit) [current_design]
  foreach {port value} [static_inputs] {
    set_case_analysis $value [get_ports $port]
  }
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin ne ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] ne "CLOCK" && ![clock_cell_driven $net]} {
          lappend nets $net
        }
      }
    }
  }
  lsort -unique $nets
}

# The worst slew at the slow corner among a net's pins.
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $worst
}

# The sizes of a cell: the usable cells of its family (sky130_fd_sc_hd__NAME_SIZE, with bufbuf counted as
# buf, whose pins and function it shares), as pairs of area and name by area.
proc cell_sizes {master} {
  if {![info exists ::cell_families]} {
    set ::cell_families {}
    set seen {}
    foreach cell [get_lib_cells */*] {
      set name [get_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set barred 0
      foreach pattern $::flow(dont_use) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred && [regexp {^(.+)_[0-9]+$} $name -> family]} {
        regsub {__bufbuf$} $family {__buf} family
        dict lappend ::cell_families $family [list [get_property $cell area] $name]
      }
    }
  }
  if {![regexp {^(.+)_[0-9]+$} $master -> family]} {
    return {}
  }
  regsub {__bufbuf$} $family {__buf} family
  if {![dict exists $::cell_families $family]} {
    return {}
  }
  lsort -real -index 0 [dict get $::cell_families $family]
}

# The sizes of a cell larger, or smaller, than its own, smallest first.
proc larger_sizes {master} {
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set sizes {}
  foreach entry [cell_sizes $master] {
    if {[lindex $entry 0] > $area} {
      lappend sizes [lindex $entry 1]
    }
  }
  return $sizes
}

proc smaller_sizes {master} {
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set sizes {}
  foreach entry [cell_sizes $master] {
    if {[lindex $entry 0] < $area} {
      lappend sizes [lindex $entry 1]
    }
  }
  return $sizes
}

# Drivers of data nets over the data nets' bound (data_slew_bound) take the
# smallest larger size of their cell that brings every pin of the net within a
# target slew, and keep their size where none does, for the electrical repair
# to buffer. A buffer costs more power than a larger driver on the same net: in
# the quad, a repair that buffered 1,513 nets at placement left 2,243 buffers,
# which took 2.1 mW of the quad's 10.2 mW on the locked workloads. A larger
# size loads the net before it more, so the passes repeat while one changes a
# driver.
proc upsize_slew_drivers {target} {
  set changed 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count 0
    foreach net [slew_violator_nets] {
      if {[clock_cell_driven $net]} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
        continue
      }
      set master [[$driver getMaster] getName]
      set kept 0
      foreach size [larger_sizes $master] {
        replace_cell [$driver getName] $size
        if {[net_worst_slew $net] <= $target} {
          set kept 1
          break
        }
      }
      if {$kept} {
        incr count
      } else {
        replace_cell [$driver getName] $master
      }
    }
    incr changed $count
    if {$count == 0} {
      break
    }
  }
  puts "FLOW: $changed drivers of nets over [format %.2f [data_slew_bound]] ns take a larger size for [format %.2f $target] ns"
}

# Data cells, largest first, take the smallest of their sizes that keeps their
# output nets within the data nets' bound (data_slew_bound) at the slow corner and their output
# pins' setup slack at flow(power_setup_margin) or more. Repairs on estimates
# leave drivers larger than their routed loads need (in the quad a bufbuf_16
# drove 0.17 pF at 0.28 ns), and the power of a level is bounded.
proc downsize_spare_drivers {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set outputs {}
    set usable 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [clock_cell_driven $net]} {
          set usable 0
        }
        lappend outputs $iterm
      }
    }
    if {$usable && [llength $outputs] > 0 && [llength [smaller_sizes [$master getName]]] > 0} {
      lappend candidates [list [expr {[$master getWidth] * [$master getHeight]}] $inst $outputs]
    }
  }
  set changed 0
  set area 0
  foreach entry [lsort -integer -decreasing -index 0 $candidates] {
    lassign $entry size inst outputs
    set fits 1
    foreach iterm $outputs {
      if {[get_property [sta::db_to_sta_pin $iterm] slack_max] < $::flow(power_setup_margin)} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    set master [[$inst getMaster] getName]
    set kept 0
    foreach smaller [smaller_sizes $master] {
      replace_cell [$inst getName] $smaller
      set fits 1
      foreach iterm $outputs {
        if {[get_property [sta::db_to_sta_pin $iterm] slack_max] < $::flow(power_setup_margin)
            || [net_worst_slew [$iterm getNet]] > [data_slew_bound]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set kept 1
        break
      }
    }
    if {$kept} {
      incr changed
      set after [$inst getMaster]
      set area [expr {$area + $size - [$after getWidth] * [$after getHeight]}]
    } else {
      replace_cell [$inst getName] $master
    }
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "FLOW: $changed cells take a smaller size, [format %.0f [expr {double($area) / $unit / $unit}]] um2 less"
}

# Clock drivers with a register's clock pin over flow(eco_clock_pin_slew), or
# another pin of the tree over flow(eco_slew_limit), as pairs of driver
# instance and worst slew against its bound. Gates count as registers here, and
# the SRAMs' clock pins, which have limits of their own, do not.
proc clock_slew_drivers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![clock_cell_driven $net]} {
      continue
    }
    set driver ""
    set worst 0.0
    set over 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      set bound [expr {[$inst findITerm CLK] ne "NULL" ? $::flow(eco_clock_pin_slew) : $::flow(eco_slew_limit)}]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $bound} {
        set over 1
      }
    }
    if {$driver ne "" && $over} {
      lappend found [list $driver $worst]
    }
  }
  return $found
}

# Each such driver takes the next larger size of its ladder in
# flow(eco_clock_ladders), and the nets on its pins are routed again. A buffer
# at the top of its ladder shares its pins with a second one; a clock gate
# there is reported and left.
proc repair_clock_slews {} {
  set changed 0
  foreach entry [clock_slew_drivers] {
    lassign $entry inst worst
    set master [[$inst getMaster] getName]
    keep_clock_arrival $inst
    set sizes {}
    foreach ladder $::flow(eco_clock_ladders) {
      if {[lsearch -exact $ladder $master] >= 0} {
        set sizes $ladder
      }
    }
    set at [lsearch -exact $sizes $master]
    if {$at < 0} {
      puts [format "ECO: %s (%s) drives clock pins at up to %.3f ns over their bound and has no ladder of sizes" [$inst getName] $master $worst]
      continue
    }
    if {$at == [llength $sizes] - 1} {
      if {[split_clock_driver $inst]} {
        puts [format "ECO: %s (%s) drove clock pins at up to %.3f ns, over their bound, and shares its pins with a copy" [$inst getName] $master $worst]
        incr changed
      } else {
        puts [format "ECO: %s (%s) drives one clock pin at up to %.3f ns, over its bound, at its largest size" [$inst getName] $master $worst]
      }
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$at + 1}]]]
    $inst setDoNotTouch $held
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr changed
  }
  puts "ECO: $changed clock drivers take a larger size for the slew at their clock pins"
  return $changed
}

# A driver of the largest size left over the bound shares its pins with a copy
# of itself, whose inputs join the same nets (a clock gate's copy takes its
# enables too, as the tree's own gate copies do): the pins are halved along
# the longer side of their box, and each driver stands at the centre of its
# half. The copy takes the driver's name with the suffix _b (_b2 and on where
# that is taken), and its net that name with _out.
# A driver of a single pin is left as it is, and the answer is 0.
proc split_clock_driver {inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output ""
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set net [$output getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $x $y $iterm]
    }
  }
  if {[llength $pins] < 2} {
    return 0
  }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set ys [lmap pin $pins { lindex $pin 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set pins [lsort -integer -index $axis $pins]
  set half [expr {[llength $pins] / 2}]
  set kept [lrange $pins 0 [expr {$half - 1}]]
  set moved [lrange $pins $half end]
  set master [$inst getMaster]
  set name [$inst getName]_b
  for {set serial 2} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {incr serial} {
    set name [$inst getName]_b$serial
  }
  set twin [odb::dbInst_create $block $master $name]
  set twin_net [odb::dbNet_create $block ${name}_out]
  $twin_net setSigType CLOCK
  foreach iterm $inputs {
    [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  foreach pin $moved {
    set iterm [lindex $pin 2]
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $twin_net
    $load setDoNotTouch $held
  }
  foreach {cell part} [list $inst $kept $twin $moved] {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $part { lindex $pin 0 }]] / double([llength $part])}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $part { lindex $pin 1 }]] / double([llength $part])}]
    $cell setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $cell setPlacementStatus PLACED
  }
  $twin setDoNotTouch [$inst isDoNotTouch]
  foreach wired [concat [list $net] [lmap iterm $inputs { $iterm getNet }]] {
    if {[$wired getWire] ne "NULL" && ![$wired isSpecial]} {
      odb::dbWire_destroy [$wired getWire]
    }
  }
  return 1
}

# Where a level sets flow(eco_clock_keep_arrival), each clock driver that the
# routed repair sizes up or copies keeps the mean arrival that its registers
# had before, since the faster edge brings them early: pads in front of the
# driver (and of its copies) bring them back in the next rounds.
set ::clock_kept {}
proc clock_registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {[regexp {__(clkbuf|clkdlybuf|sdlclkp)} [[$inst getMaster] getName]] && $output ne ""} {
      lappend found {*}[clock_registers_below $output]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}
proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc clock_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
  }
  expr {$sum / max(1, [llength $iterms])}
}
proc keep_clock_arrival {inst} {
  if {![info exists ::flow(eco_clock_keep_arrival)] || [dict exists $::clock_kept [$inst getName]]} {
    return
  }
  set registers [clock_registers_below [clock_output_net $inst]]
  if {[llength $registers] == 0} {
    return
  }
  if {$::flow(eco_clock_keep_arrival) eq "mean"} {
    dict set ::clock_kept [$inst getName] [clock_target_arrival]
  } else {
    dict set ::clock_kept [$inst getName] [clock_mean_arrival $registers]
  }
}

# With flow(eco_clock_keep_arrival) set to "mean", a kept driver's registers
# go to the mean arrival of all registers below the clock port
# flow(eco_clock_port), taken once before the first change, rather than back
# to where they were: where a routed net was slow, they were late before the
# repair, and a pad that put them back kept that error (0.34 ns of port skew
# in a release 1.2 trial). The drivers named by flow(eco_clock_balance_cells),
# patterns of instance or cell names, are kept from the start, so that their
# registers take a pad where they come early without a repair.
set ::clock_target ""
proc clock_target_arrival {} {
  if {$::clock_target eq ""} {
    set port [[ord::get_db_block] findBTerm $::flow(eco_clock_port)]
    set ::clock_target [clock_mean_arrival [clock_registers_below [$port getNet]]]
    puts "ECO: clock registers' mean arrival [format %.3f $::clock_target] ns, the target of the pads"
  }
  return $::clock_target
}
proc keep_clock_balance {} {
  if {![info exists ::flow(eco_clock_balance_cells)]} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    foreach pattern $::flow(eco_clock_balance_cells) {
      if {[string match $pattern $name] || [string match $pattern $master]} {
        keep_clock_arrival $inst
        break
      }
    }
  }
  puts "ECO: [dict size $::clock_kept] clock drivers kept to their registers' arrival"
}

# A kept driver, or a copy of it, whose registers come earlier than they were
# by more than the smallest pad's delay takes a pad in front of its clock
# input, the one of flow(eco_clock_pads) whose delay at ss is nearest to what
# is missing. Gives the count of pads; with insert 0 it only counts them.
proc clock_pads_wanted {} {
  pad_kept_clock_drivers 0
}
proc pad_kept_clock_drivers {{insert 1}} {
  set block [ord::get_db_block]
  set masters [lmap {master delay} $::flow(eco_clock_pads) { set master }]
  set smallest [lindex $::flow(eco_clock_pads) end]
  set count 0
  dict for {name target} $::clock_kept {
    foreach inst [$block getInsts] {
      set cell [$inst getName]
      if {$cell ne $name && ![string match ${name}_b* $cell]} {
        continue
      }
      set registers [clock_registers_below [clock_output_net $inst]]
      if {[llength $registers] == 0} {
        continue
      }
      set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
      set pad ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_delay_keep_* [[$iterm getInst] getName]]} {
          set pad [$iterm getInst]
        }
      }
      set error [expr {$target - [clock_mean_arrival $registers]}]
      if {abs($error) < 0.75 * $smallest || ($error < 0 && $pad eq "")} {
        continue
      }
      incr count
      if {!$insert} {
        continue
      }
      if {$pad eq ""} {
        set feed [$input getNet]
        set pad_name clock_delay_keep_[incr ::clock_pad_serial]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters end]] $pad_name]
        set inner [odb::dbNet_create $block ${pad_name}_out]
        $inner setSigType CLOCK
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $input disconnect
        $input connect $inner
        $inst setDoNotTouch $held
        [$pad findITerm A] connect $feed
        [$pad findITerm X] connect $inner
        lassign [$input getAvgXY] found x y
        $pad setLocation [expr {round($x)}] [expr {round($y)}]
        $pad setPlacementStatus PLACED
        if {[$feed getWire] ne "NULL"} {
          odb::dbWire_destroy [$feed getWire]
        }
      }
      # each size of pad is timed in place, and the one nearest the target kept
      set best ""
      $pad setDoNotTouch 0
      foreach master $masters {
        $pad swapMaster [[ord::get_db] findMaster $master]
        set miss [expr {abs($target - [clock_mean_arrival $registers])}]
        if {$best eq "" || $miss < $best_miss} {
          set best $master
          set best_miss $miss
        }
      }
      $pad swapMaster [[ord::get_db] findMaster $best]
      $pad setDoNotTouch 1
      puts [format "ECO: %s had its registers %.3f ns from where they were, and takes %s in front (%.3f ns off)" \
        $cell [expr {-$error}] $best $best_miss]
    }
  }
  return $count
}
set ::clock_pad_serial 0
