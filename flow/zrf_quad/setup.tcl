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
set flow(scan_domains) {{core core_clk 0 8}}
set flow(signal_estimate_layers) {met2 met3}
set flow(clock_estimate_layers) {met3 met4}

# clock tree
set flow(clock_root_buffer) sky130_fd_sc_hd__clkbuf_16
set flow(clock_buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set flow(clock_cluster_size) 20
set flow(clock_cluster_diameter) 60
set flow(setup_margin) 0.05
set flow(hold_margin) 0.1

# routing
set flow(signal_layers) met1-met4
set flow(clock_layers) met3-met4
set flow(route_adjustments) {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set flow(diode_cell) sky130_fd_sc_hd__diode_2

# finish
set flow(fill_cells) {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
