open_stage eco
read_constraints
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
lassign [split $flow(signal_layers) -] bottom top
extract_corners $flow(dir)/07_eco_routed
puts "ECO: routed [slack_summary]"

# One round of repair on the extracted parasitics, then the changed nets are
# routed again. The slew repair follows the hold repair, whose delay cells can
# be too weak for the nets into the macros.
global_route -start_incremental
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
repair_design
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $flow(reports)/07_eco_drc.rpt -verbose 1 {*}[flow_hook detail_route]
extract_corners $flow(dir)/07_eco_repaired

check_antennas -report_file $flow(reports)/07_eco_antennas.rpt

save_stage eco
report_stage eco
