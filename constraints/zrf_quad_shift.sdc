# in test mode the top's clock mux puts scan_clk on the quad's clock port.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set clock scan_clk
source constraints/zrf_quad_common.sdc
