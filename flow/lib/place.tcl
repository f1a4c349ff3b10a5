open_stage place
read_constraints
set_wire_estimates
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# first placement
global_placement -skip_io -density $flow(place_density)
if {[info commands place_block_pins] ne ""} {
  place_block_pins
}

# scan chains by location
if {[file exists flow/lib/scan.tcl]} {
  source flow/lib/scan.tcl
  scan_stitch $flow(dir)/scan_chains.tsv $flow(scan_domains)
  gate_scan_outputs
  global_connect
} else {
  puts "PLACE: ********** flow/lib/scan.tcl is missing: no scan chains are stitched **********"
}

# Placement with the chains. Timing-driven placement repairs on the way, and keeps that repair once the
# overflow is below flow(place_keep_resize_below_overflow) where a level sets it.
set keep_resize {}
if {[info exists flow(place_keep_resize_below_overflow)]} {
  set keep_resize [list -keep_resize_below_overflow $flow(place_keep_resize_below_overflow)]
}
global_placement -timing_driven -routability_driven -incremental -density $flow(place_density) {*}$keep_resize

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_data_design
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
detailed_placement

# setup repair with ideal clocks, which keeps the port buffers that sign-off asks for at every port
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin) -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement

save_stage place
report_stage place
