create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# both root muxes pass scan_clk to the core and fabric trees
set_case_analysis 1 [get_ports test_mode]

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# every clock
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view alone, so their own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# board side of every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# the limit that stands in for the SRAMs' own, as in mission mode
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# scan_clk: the tester drives every input within a quarter period after the
# edge and strobes every output a quarter period before the next one, taken
# from the mean arrival of both trees
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] hit_* trk_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
  ahb_hready}]
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set outputs [get_ports {scan_out[*] res_* ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$scan -max 10.0 $outputs
set_output_delay {*}$scan -min 10.0 $outputs

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

# The bridge joins the fabric and core trees, which both carry scan_clk in
# shift mode but are not balanced against each other. No path across the
# bridge carries data in shift, so the four crossings keep no hold check.
# Chains never leave their clock domain, so no scan path crosses either. The
# bridge noise pass of the scan shift simulation holds the routed netlist to
# this. It reads the -to patterns below, drives the functional input of every
# flop that they name, and the output of each one without a scan input, with
# 0, 1 and X at both edges of scan_clk, and every chain must still flush
# exactly.

# Payload into the core registers. Every register that the payload reaches
# is a scan flop with scan_en held at 1, so it takes its scan input and not
# the payload, and each clock gate there passes its clock on scan_en alone.
set_false_path -hold -from [get_cells {u_ahb.bridge_addr* u_ahb.bridge_write* u_ahb.bridge_size* u_ahb.bridge_wdata*}] \
  -to [get_cells u_regs.*]

# Request into the core synchronizer. Its first stage is no scan flop, but it
# feeds only the second stage, which takes its scan input while scan_en is 1,
# so nothing that the first stage captures reaches a chain.
set_false_path -hold -from [get_cells u_ahb.bridge_req*] -to [get_cells u_regs.u_request_sync.stage1_q*]

# Acknowledge into the fabric synchronizer, by the same argument: its first
# stage feeds only a second stage that takes its scan input in shift.
set_false_path -hold -from [get_cells u_regs.bridge_ack*] -to [get_cells u_ahb.u_ack_sync.stage1_q*]

# Read data and error into the fabric registers, which are scan flops taking
# their scan inputs while scan_en is 1.
set_false_path -hold -from [get_cells {u_regs.bridge_rdata* u_regs.bridge_error*}] -to [get_cells u_ahb.*]
