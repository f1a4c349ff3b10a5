open_stage eco
read_constraints
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
lassign [split $flow(signal_layers) -] bottom top
extract_corners $flow(dir)/07_eco_routed
puts "ECO: routed [slack_summary], [llength [slew_violator_nets]] data nets over the slew limit"

# a round of repair on the extracted parasitics, then the changed nets are routed again.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $flow(setup_margin) -skip_buffer_removal
  repair_timing -hold -hold_margin $flow(hold_margin)
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $flow(reports)/07_eco_drc.rpt -verbose 1
  extract_corners $flow(dir)/07_eco_repaired
}

# Rounds of electrical repair on the routed parasitics while data nets have
# pins over their bound (flow(eco_data_slew_limit)) or setup is missed, each
# of which routes the changed nets again. Placement and global routing repair
# to the slew limit on estimates, and the routes still leave some nets over
# the bound (1 to 27 in release 1.2 trials); the quad laid out before its
# constraints held 0.5 ns had 1,347 data nets over it at the slow corner in
# sign-off's extraction. Drivers over the bound first take a larger size, and
# the electrical repair buffers the rest. From the second round on, the nets
# that the last round left over are routed again within a bound on their
# length first, since a detour is what leaves a repaired net over. Timing is
# repaired after each pass, whose resized cells and buffers move setup and
# hold.
proc data_rounds {name} {
  global flow bottom top
  for {set round 1} {$round <= $flow(eco_data_rounds)} {incr round} {
    set nets [slew_violator_nets]
    if {[llength $nets] == 0 && [sta::worst_slack_cmd max] >= 0} {
      break
    }
    global_route -start_incremental
    if {$round > 1} {
      keep_short $nets $flow(port_route_stretch)
    }
    upsize_slew_drivers [expr {$flow(slew_limit) * (100.0 - $flow(data_slew_margin)) / 100.0}]
    repair_data_slews
    repair_timing -setup -setup_margin $flow(setup_margin) -skip_buffer_removal
    repair_timing -hold -hold_margin $flow(hold_margin)
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
      -output_drc $flow(reports)/07_eco_drc.rpt -verbose 1
    extract_corners $flow(dir)/07_eco_$name
    puts "ECO: $name round $round, [llength [slew_violator_nets]] data nets over the slew limit, [slack_summary]"
  }
}

data_rounds data

# The sizes that balance the tree keep each output within flow(clock_gate_slew)
# by the placement's estimate, but routed clock nets came out about three
# times as slow (a delay cell over ten leaves at 0.91 ns at ss in release 1.2).
# Rounds on the routed parasitics give each clock driver over its bound the
# next size of its ladder, or a copy beside it, until none is over. Each
# driver so changed, and each gate and balancing delay cell, is kept to the
# mean arrival of the quad's registers before the rounds: a pad in front of
# it, sized in place, brings its registers back where the faster edge made
# them early, since without pads the quad's port skew came to 0.35 to 0.39 ns.
keep_clock_balance
for {set round 1} {$round <= $flow(eco_clock_rounds)} {incr round} {
  if {[llength [clock_slew_drivers]] == 0 && [clock_pads_wanted] == 0} {
    break
  }
  global_route -start_incremental
  pad_kept_clock_drivers
  repair_clock_slews
  repair_timing -hold -hold_margin $flow(hold_margin)
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $flow(reports)/07_eco_drc.rpt -verbose 1
  extract_corners $flow(dir)/07_eco_clock
  puts "ECO: clock round $round, [llength [clock_slew_drivers]] clock drivers over their bound, [clock_pads_wanted] early, [slack_summary]"
}

puts "ECO: [llength [clock_slew_drivers]] clock drivers over their bound"

# A round of power recovery once the tree is final: data cells take the
# smallest sizes that their routed loads and setup slack allow
# (downsize_spare_drivers), hold is repaired, and data rounds follow for the
# nets that the new routes leave over the bound and for setup. In a release
# 1.2 trial it took 9,900 um2 off the quad's cells and its power on the locked
# workloads from 10.15 to 9.89 mW.
global_route -start_incremental
downsize_spare_drivers
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow(reports)/07_eco_drc.rpt -verbose 1
extract_corners $flow(dir)/07_eco_power
puts "ECO: power round, [llength [slew_violator_nets]] data nets over the slew limit, [slack_summary]"
data_rounds final
puts "ECO: [llength [clock_slew_drivers]] clock drivers over their bound, [llength [slew_violator_nets]] data nets over the slew limit"

save_stage eco
report_stage eco
