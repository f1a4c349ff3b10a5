open_stage drt
read_constraints
set_wire_estimates
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
lassign [split $flow(signal_layers) -] bottom top

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow(reports)/06_drt_drc.rpt -verbose 1 {*}[flow_hook detail_route]
check_antennas -report_file $flow(reports)/06_drt_antennas.rpt

save_stage drt
puts "DRT: [drc_count $flow(reports)/06_drt_drc.rpt] router violations"
