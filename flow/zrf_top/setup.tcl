# constraints
set flow(sdc) constraints/zrf_top_func.sdc
set flow(modes) {
  func constraints/zrf_top_func.sdc
  bist constraints/zrf_top_bist.sdc
  shift constraints/zrf_top_shift.sdc
}
set flow(free_inputs) {scan_en}

# test inputs held static in every mode, with their functional values
set flow(static_inputs) {test_mode 0}
set flow(data_slew_margin) 35

# modes that join the functional one in the routed hold repair, with corners
set flow(hold_modes) {shift fast bist {slow fast}}

# The SRAMs come in as run-time views under the build folder: Liberty
# without the 0.04 ns pin slew limit, and LEF with antenna gate areas on the
# inputs. The quads come in as the views of their own flow. Their abstract
# gives each pin's antenna model as the quad's layout has it: the gate and
# diffusion areas with the layer from which they join the pin, and the metal
# of each layer inside the quad. The router's antenna check and repair count
# all of it, so a net into a quad is judged with the quad's own part.
set flow(views) $flow(dir)/views
set flow(srams) {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
foreach sram $flow(srams) {
  lappend flow(extra_lefs) $flow(views)/$sram.lef
}
lappend flow(extra_lefs) $::env(FLOW_BUILD)/zrf_quad/zrf_quad.lef
foreach corner {slow typical fast} {
  foreach sram $flow(srams) {
    lappend flow(liberty,$corner) $flow(views)/${sram}_TT_1p8V_25C.lib
  }
  lappend flow(liberty,$corner) $::env(FLOW_BUILD)/zrf_quad/zrf_quad_$corner.lib
}

# floorplan
set flow(place_site) unithd
set flow(die_width) 3290.0
set flow(die_height) 1645.0
set flow(core_margin_x) 10.12
set flow(core_margin_y) 10.88
set flow(channel_width) 40.0
set flow(west_strip) 66.0
set flow(east_strip_min) 30.0
set flow(south_edge_strip) 40.0
set flow(spine_strip) 222.0
set flow(north_strip) 114.0
set flow(north_edge_strip_min) 40.0
set flow(macro_halo) 5.0
set flow(collar_reach) 40.0
set flow(capture_reach) 30.0
set flow(capture_group) 2
set flow(capture_pad) 10.0
set flow(block_grid) {x 0.92 y 0.68}
set flow(flush_distance) 20.0
set flow(sram_top_pitch) 6.9
set flow(sram_top_offset) 0.8
set flow(tap_distance) 14
set flow(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set flow(horizontal_pin_layer) met3
set flow(vertical_pin_layer) met2
set flow(horizontal_pin_size) {1.0 0.3}
set flow(vertical_pin_size) {0.28 1.0}
set flow(pin_spacing) 2.04
set flow(pin_edge_clearance) 10.0
set flow(scan_path_buffer) sky130_fd_sc_hd__clkbuf_8
set flow(scan_path_span) 400.0
set flow(clock_pin_gap) 1
set flow(release_bits) 16
set flow(release_reach) 20.0

# power grid
set flow(power_net) VDD
set flow(ground_net) VSS
set flow(rail_width) 0.48
set flow(met4_width) 1.6
set flow(met4_pitch) 27.14
set flow(strap_width) 3.0
set flow(strap_pitch) 100.0
set flow(met5_spacing) 1.6

# placement
set flow(place_density) 0.5
set flow(scan_domains) {
  {core u_core_clock_mux* 32 8}
  {fabric u_fab_clock_mux* 40 1}
}
set flow(signal_estimate_layers) {met2 met3}
set flow(clock_estimate_layers) {met3 met4}

# clock tree
set flow(clock_trunk_buffer) sky130_fd_sc_hd__clkbuf_16
set flow(clock_trunk_span) 450.0
set flow(clock_trunk_layers) met4-met5
set flow(clock_branch_buffer) sky130_fd_sc_hd__clkbuf_8
set flow(clock_leaf_root) sky130_fd_sc_hd__clkbuf_8
set flow(clock_leaf_buffer) sky130_fd_sc_hd__clkbuf_8
set flow(clock_small_leaf_buffer) sky130_fd_sc_hd__clkbuf_4
# A leaf whose load (half perimeter plus 20 um a sink) is at most this is a
# clkbuf_4: at 320 against 250 um the top's power fell by 1.4 mW in a trial,
# and the routed repair sizes up the few leaves that then come over the bound.
set flow(clock_small_leaf_load) 320
set flow(clock_leaf_sinks) 22
set flow(clock_leaf_load) 460
set flow(clock_sink_load) 20
set flow(clock_group_leaves) 6
set flow(clock_group_span) 250
set flow(clock_leaf_span) 250
set flow(clock_buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set flow(clock_columns) 16
# a column's group of fewer registers than this joins a neighbour, as long as
# the two together span at most this many columns besides the first
set flow(clock_branch_sinks) 16
set flow(clock_branch_merge) 2
set flow(clock_gate_cells) sky130_fd_sc_hd__sdlclkp_*
set flow(clock_gate_cell) sky130_fd_sc_hd__sdlclkp_4
set flow(clock_gate_leaves) 3
set flow(clock_leaf_slew) 0.2
set flow(clock_delay_cell) sky130_fd_sc_hd__clkbuf_2
set flow(clock_delay_cells) {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.8
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.5
  sky130_fd_sc_hd__clkbuf_2 0.18
}
set flow(clock_delay_passes) 8
# Repeaters on the way to a branch stand at most this far apart: a clkbuf_8
# drives that much clock wire well inside the slew limit, and each repeater
# counts against the tree's budget of 900 stages.
set flow(clock_branch_reach) 350.0
set flow(clock_branch_repeater) sky130_fd_sc_hd__clkbuf_8
set flow(clock_gate_pad_sizes) {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set flow(clock_gate_pad_step) 0.08
set flow(clock_gate_pad_slew) 0.3
set flow(clock_gate_pad_limit) 200
set flow(setup_margin) 0.05
set flow(hold_margin) 0.05
# The routed repair stops when a round leaves no net over its bound; a detour
# through the middle channel took seven rounds to clear in a release 1.2 trial
# (one net left over after six).
set flow(eco_rounds) 10
# The routed repair aims further than the earlier ones, since each round's
# routes move setup by up to 0.1 ns either way (release 1.2 trials).
set flow(eco_setup_margin) 0.15
set flow(eco_route_stretch) 1.5
set flow(slew_limit) 0.5
set flow(eco_slew_limit) 0.42
# The clock pins' bound of 150 ps at typical is judged in the routed repair at
# the slow corner, where the flow's extraction gave clock slews 1.6 to 1.8 times
# those at typical on the release 1.2 layout; 0.22 ns there stands for about
# 130 ps. The drivers of registers over it take the next larger size.
set flow(eco_clock_pin_slew) 0.22
# clkbuf_16 serves the root, trunk and taps alone. A branch delay cell over
# the bound takes its stronger twin.
set flow(eco_clock_ladders) {
  {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
  {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2}
  {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2}
}
# The core has room (60% of it in cells at the end of release 1.2), so repairs
# may spend more area for period than by default: 1 % of the period is worth
# 20 % of a cell's area.
set flow(repair_area_per_period) 20
set flow(clock_cluster_size) 20
set flow(clock_cluster_diameter) 60
set flow(macro_clock_buffer) sky130_fd_sc_hd__clkbuf_8
set flow(scan_fabric_delay_cells) {
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
}
set flow(scan_fabric_delay_step) 0.05
set flow(scan_fabric_delay_limit) 12

# routing
set flow(signal_layers) met1-met5
set flow(clock_layers) met3-met5
set flow(route_adjustments) {met1 0.25 met2 0.1 met3 0.05 met4 0.0 met5 0.05}
set flow(diode_cell) sky130_fd_sc_hd__diode_2

# finish
set flow(fill_cells) {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
