open_stage grt
read_constraints
set_wire_estimates
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
foreach {layer adjustment} $flow(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# routes and repair on their parasitics
global_route -congestion_report_file $flow(reports)/05_grt_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $flow(setup_margin) -skip_buffer_removal
repair_timing -hold -hold_margin $flow(hold_margin)

# the repaired cells get legal places and routes of their own
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow(reports)/05_grt_congestion_incremental.rpt

# antennas
repair_antennas $flow(diode_cell) -iterations 5 -ratio_margin 30
check_antennas -report_file $flow(reports)/05_grt_antennas.rpt
check_placement

estimate_parasitics -global_routing
save_stage grt
report_stage grt
