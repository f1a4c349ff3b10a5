open_stage grt
read_constraints
set_wire_estimates
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
foreach {layer adjustment} $flow(route_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A port's net is the load that the level above drives, through the timing view. A level that sets
# flow(port_route_stretch) keeps its port nets within that many times their half perimeter: in a quad layout
# without the bound, the net from ring_sl3[66] to its buffer 360 um along the south edge detoured to
# 1,064 um of wire (0.214 pF at the pin, 0.091 pF in the layout before), and the top's routed repair
# strung buffers in front of that pin round after round.
if {[info exists flow(port_route_stretch)]} {
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend port_nets $net
    }
  }
  keep_short [lsort -unique $port_nets] $flow(port_route_stretch)
}

# routes and repair on their parasitics
global_route -congestion_report_file $flow(reports)/05_grt_congestion.rpt
estimate_parasitics -global_routing
repair_data_design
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
