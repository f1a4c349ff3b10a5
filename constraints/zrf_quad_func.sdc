create_clock -name core_clk -period 9.433 [get_ports core_clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

set clock core_clk
source constraints/zrf_quad_common.sdc
