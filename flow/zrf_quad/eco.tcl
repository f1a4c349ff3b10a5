open_stage eco
read_constraints
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
lassign [split $flow(signal_layers) -] bottom top
extract_corners $flow(dir)/07_eco_routed
puts "ECO: routed [slack_summary]"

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

save_stage eco
report_stage eco
