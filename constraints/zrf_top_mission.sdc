create_clock -name core_clk -period 9.433 [get_ports core_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]

# the root muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]

# no scan shift
set_case_analysis 0 [get_ports scan_en]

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

# The SRAM views allow 0.04 ns at their address and mask inputs, which no
# cell reaches. The flow reads copies without that limit, and this one holds
# those pins and every other net instead.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# core_clk: hits and tracks on the west edge, results on the east edge
set core [at_mean_arrival core_clk]
set hits [get_ports {hit_sof hit_data[*]}]
set_input_delay {*}$core -max 4.2 $hits
set_input_delay {*}$core -min 0.0 $hits
set tracks [get_ports {trk_valid trk_data[*]}]
set_input_delay {*}$core -max 3.8 $tracks
set_input_delay {*}$core -min 0.0 $tracks
set results [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -max 4.7 $results
set_output_delay {*}$core -min 0.0 $results

# fab_clk: AHB on the north edge, with HRESETn released by the fabric
set fabric [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_input_delay {*}$fabric -max 8.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -max 8.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# The core reset is asserted at any time and released through synchronizers
# in both domains, so its paths are bounded by one core period and have no
# hold check.
set_max_delay 9.433 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Bridge payload (fab_clk to core_clk). The payload loads on the edge that
# raises the request and holds until the acknowledge. The core reads it two
# core cycles after the request reaches the first synchronizer stage, so
# 14 ns keeps half a period of those two for the clock latencies that the
# bound leaves out. It has no hold check.
set payload [get_cells {u_ahb.bridge_addr* u_ahb.bridge_write* u_ahb.bridge_size* u_ahb.bridge_wdata*}]
set_max_delay 14.0 -ignore_clock_latency -from $payload -to [get_clocks core_clk]
set_false_path -hold -from $payload -to [get_clocks core_clk]

# Bridge request into the core synchronizer: one core period, no hold check.
set request [get_cells u_ahb.bridge_req*]
set request_sync [get_cells u_regs.u_request_sync.stage1_q*]
set_max_delay 9.433 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Bridge acknowledge into the fabric synchronizer: one fabric period, no hold
# check.
set acknowledge [get_cells u_regs.bridge_ack*]
set acknowledge_sync [get_cells u_ahb.u_ack_sync.stage1_q*]
set_max_delay 20.0 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Bridge response (core_clk to fab_clk). Read data and error load with the
# acknowledge and hold while it is high, and the fabric reads them two fabric
# cycles after the acknowledge reaches its synchronizer. One fabric period
# bounds them, and there is no hold check.
set response [get_cells {u_regs.bridge_rdata* u_regs.bridge_error*}]
set_max_delay 20.0 -ignore_clock_latency -from $response -to [get_clocks fab_clk]
set_false_path -hold -from $response -to [get_clocks fab_clk]

# Table read select (core_clk, three cycles). u_mask_seq.table_macro_q loads
# only at the edge after a table access starts, since table_req is high for
# that one cycle, and u_regs.bridge_rdata takes the table read data only at
# the end of the access, when the wait count has run to 3, three edges later.
# No other access can start in between, because a request is accepted only in
# the idle state. The read data itself keeps its one cycle from the capture
# registers.
set table_select [get_cells u_mask_seq.table_macro_q*]
set read_data [get_cells u_regs.bridge_rdata*]
set_multicycle_path -setup 3 -from $table_select -to $read_data
set_multicycle_path -hold 2 -from $table_select -to $read_data

# Scan chains carry data only in shift mode. Their ports keep a light budget
# against the clock of each chain, so that every endpoint stays timed. The
# last chain is the fabric's.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 2.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 2.0 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0.0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 2.0 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0.0 [get_ports "scan_out\[$fabric_chain\]"]
