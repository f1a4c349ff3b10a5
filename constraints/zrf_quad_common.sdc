set_clock_uncertainty -setup 0.3 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the top's repeaters drive every input and load every output
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# every transition in the quad, at every corner, within the 0.5 ns that the top also holds
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# the top's launch flop (0.6 ns) and up to 1.0 mm of repeated wire at 1 ns a mm, with 3.4 ns for its placement
set fed_inputs [get_ports {ring_* trk_* mask_*}]
set_input_delay {*}$outside -max 5.0 $fed_inputs
set_input_delay {*}$outside -min 0.5 $fed_inputs

# the released reset leaves the top's synchronizer on a flop as well
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.5 [get_ports rst_n]

# up to 2.8 mm of repeated wire at 1 ns a mm, the collection mux (1.0 ns), its setup (0.2 ns) and 1.0 ns for placement
set result_outputs [get_ports res_*]
set_output_delay {*}$outside -max 5.0 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# scan ports run straight to the top's south-edge pins
set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.5 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
