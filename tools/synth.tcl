set design $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
file mkdir $results $reports

set_thread_count $::env(THREADS)

# libraries and wire estimate
read_liberty $::env(SLOW_LIB)
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(EXTRA_LEFS)

# scan flops are left to the scan swap after the floorplan, and enable flops are barred because
# their scan twin (sedfxtp) costs twice the delay of a mux in front of sdfxtp.
set_dont_use [concat $::env(DONT_USE) {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edfxtp* sky130_fd_sc_hd__edfxbp*
}]

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
# gatesyn buffers for a slew limit on the design ahead of placement. A level whose layout repairs hold the
# limit on placed and routed wires gives synthesis a limit of its own in SYNTH_SLEW_LIMIT: with the quad's
# 0.5 ns, synthesis added 2,500 um2 and the routed quad drew 0.13 to 0.16 mW more on the locked workloads.
if {[info exists ::env(SYNTH_SLEW_LIMIT)] && $::env(SYNTH_SLEW_LIMIT) ne ""} {
  set_max_transition $::env(SYNTH_SLEW_LIMIT) [current_design]
}

synthesize -effort high -stages $results/01_synth_stages

report_results
report_results > $reports/01_synth_results.txt
report_estimate > $reports/01_synth_estimate.txt
report_checks -path_count 20 > $reports/01_synth_paths.txt
report_cell_usage -flat > $reports/01_synth_cells.txt
write_register_record $reports/01_synth_registers.txt
write_netlist $results/01_synth.v

set area 0.0
set cells [get_cells *]
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
puts [format "SYNTH: %d cells, %d registers, area %.0f um2, slack %.3f ns by ideal clocks and fan-out wires, before repair" \
  [llength $cells] [llength [all_registers -cells]] $area [worst_slack -max]]
