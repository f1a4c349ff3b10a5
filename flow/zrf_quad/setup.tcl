# constraints
set flow(sdc) constraints/zrf_quad_func.sdc
set flow(modes) {func constraints/zrf_quad_func.sdc shift constraints/zrf_quad_shift.sdc}
set flow(free_inputs) {scan_en}

# floorplan
set flow(utilization) 0.64
set flow(die_width) 650.0
set flow(core_margin_x) 4.6
set flow(core_margin_y) 5.44
set flow(horizontal_pin_layer) met3
set flow(vertical_pin_layer) met2
set flow(spare_result_slots) 6
set flow(tap_distance) 14
set flow(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
source flow/zrf_quad/pins.tcl

# power grid
set flow(power_net) VPWR
set flow(ground_net) VGND
set flow(rail_width) 0.48
set flow(strap_layer) met4
set flow(strap_width) 1.6
set flow(strap_pitch) 55.2

# placement
set flow(place_density) 0.72
# The placer's own repair is taken back after each of its timing-driven passes, and the repair after
# placement works on the legal places. Kept from an overflow of 0.2 on, that repair held the quad's
# transitions to 0.5 ns with 28,780 um2 of buffers and larger sizes (18% of the cells), and the routed quad
# drew 10.23 mW on the locked workloads, against 10.16 mW without it (release 1.2 trials).
set flow(place_keep_resize_below_overflow) 0
set flow(scan_domains) {{core core_clk 0 8}}
set flow(signal_estimate_layers) {met2 met3}
set flow(clock_estimate_layers) {met3 met4}

# clock tree
set flow(clock_gate_cells) sky130_fd_sc_hd__sdlclkp_*
set flow(clock_tap_buffer) sky130_fd_sc_hd__clkbuf_16
set flow(clock_leaf_buffer) sky130_fd_sc_hd__clkbuf_8
set flow(clock_small_leaf_buffer) sky130_fd_sc_hd__clkbuf_4
set flow(clock_small_leaf_load) 250
set flow(clock_delay_cell) sky130_fd_sc_hd__clkbuf_2
set flow(clock_leaf_sinks) 22
set flow(clock_leaf_load) 540
set flow(clock_sink_load) 20
# a gate copy drives at most six leaves (twelve in the first release 1.2 run, whose gates' outputs reached
# 0.8 ns of slew at ss once routed)
set flow(clock_gate_leaves) 6
set flow(clock_gate_span) 350
# A tap drives at most nine gates, delay cells and leaves: with ten, the farthest gates' clock pins of two
# taps came to 0.255 to 0.272 ns at ss once routed, over the routed bound of 0.25 ns, in the quad laid out
# to the 0.5 ns slew limit, whose taps' nets were 640 to 660 um long.
set flow(clock_tap_loads) 9
set flow(clock_tap_span) 450
set flow(clock_trunks) 0
set flow(clock_roots) 2
set flow(clock_tap_sizes) {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set flow(clock_gate_sizes) {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set flow(clock_delay_sizes) {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
set flow(clock_leaf_sizes) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set flow(clock_balance_offset) 0.0
set flow(clock_gated_pad_sizes) {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set flow(clock_free_pad_sizes) {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
set flow(clock_pad_step) 0.08
set flow(clock_pad_gain) 0.02
set flow(clock_pad_limit) 60
# the balance keeps each output within this slew at ss by the placement's estimate, which routed nets
# have exceeded about threefold
set flow(clock_gate_slew) 0.13
# After routing, registers' and gates' clock pins are held at the slow corner
# to 0.25 ns, which stands for about 145 ps at typical (the quad's leaves came
# to 139 ps at typical with 0.243 ns at ss in release 1.2), and the other pins
# of the tree to 0.42 ns, under the slew limit of 0.5 ns. Clock drivers over
# it climb these ladders; clkbuf_16 stays on the taps.
set flow(eco_clock_pin_slew) 0.25
set flow(slew_limit) 0.5
set flow(eco_slew_limit) 0.42
# After routing, data nets are held at the slow corner to 0.46 ns: on the
# nets over 0.35 ns by the flow's extraction, sign-off's gave at most 6.3%
# more slew (release 1.2 trial of the quad timed against 0.5 ns), so 0.46 ns
# stands for at most 0.49 ns there. The routed repair of a net over it aims
# 10% under the slew limit, for at most four rounds at a time, and the power
# round leaves each output pin that it resizes 0.1 ns of setup slack by the
# flow's extraction, which read the quad's setup 0.1 ns worse than sign-off's.
set flow(eco_data_slew_limit) 0.46
set flow(data_slew_margin) 10
set flow(eco_data_rounds) 4
set flow(power_setup_margin) 0.1
set flow(eco_clock_rounds) 5
# A driver that the rounds change, and every gate and balancing delay cell, is
# kept to the mean arrival of the registers below core_clk before the rounds:
# a pad of this list, timed in place, brings its registers back to it where
# they come early.
set flow(eco_clock_keep_arrival) mean
set flow(eco_clock_port) core_clk
set flow(eco_clock_balance_cells) {sky130_fd_sc_hd__sdlclkp_* clock_delay_*}
set flow(eco_clock_pads) {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.8
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.5
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.3
  sky130_fd_sc_hd__clkbuf_2 0.18
}
set flow(eco_clock_ladders) {
  {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
  {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
  {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2}
  {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2}
  {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2}
}
set flow(setup_margin) 0.05
set flow(hold_margin) 0.1

# routing
set flow(port_route_stretch) 1.5
set flow(signal_layers) met1-met4
set flow(clock_layers) met3-met4
set flow(route_adjustments) {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set flow(diode_cell) sky130_fd_sc_hd__diode_2

# finish
set flow(fill_cells) {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
