open_stage eco
source flow/zrf_top/static.tcl
read_sdc -mode func $flow(sdc)
foreach port $flow(free_inputs) {
  unset_case_analysis [get_ports $port]
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
lassign [split $flow(signal_layers) -] bottom top
extract_corners $flow(dir)/07_eco_routed
read_hold_modes $flow(dir)/07_eco_routed
puts "ECO: routed [slack_summary], [static_slew_violations] data nets over the slew limit"

# Rounds of repair on the extracted parasitics, each of which routes the
# changed nets again. Timing is repaired in every round, since the slew
# repair and the new routes of a round can cost setup slack. The slew
# repair, which covers the static nets too, follows the hold repair, whose
# delay cells can be too weak for the nets into the macros. Another round
# follows only while nets stay over the limit or setup is missed, and the nets
# over the limit are routed again within a bound on their length, since a
# detour is what leaves them over.
for {set round 1} {$round <= $flow(eco_rounds)} {incr round} {
  global_route -start_incremental
  if {$round > 1} {
    keep_short [slew_violator_nets] $flow(eco_route_stretch)
  }
  repair_timing -setup -setup_margin $flow(setup_margin)
  repair_timing -hold -hold_margin $flow(hold_margin)
  repair_static_inputs
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $flow(reports)/07_eco_drc.rpt -verbose 1 {*}[flow_hook detail_route]
  extract_corners $flow(dir)/07_eco_repaired
  set over [static_slew_violations]
  set setup [expr {min(0.0, [sta::worst_slack_scene [lindex [sta::scenes] 0] max])}]
  puts "ECO: round $round, $over data nets over the slew limit"
  if {$over == 0 && $setup >= 0.0} {
    break
  }
}
read_hold_modes $flow(dir)/07_eco_repaired

check_antennas -report_file $flow(reports)/07_eco_antennas.rpt

save_stage eco
report_stage eco
