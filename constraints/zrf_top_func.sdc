# collar muxes pass the functional registers to the macros
set_case_analysis 0 [get_pins {u_collar_*.u_mux_*/S u_collar_*.u_mux_*/S0}]

source constraints/zrf_top_mission.sdc
