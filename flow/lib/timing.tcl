set stage $::env(TIMING_STAGE)
set mode $::env(MODE)
read_db [stage_file $stage odb]
read_libraries
set_cut_resistance
set clock_tree_built [expr {[lsearch $flow(stages) $stage] > [lsearch $flow(stages) place]}]
read_constraints [dict get $flow(modes) $mode]

if {[lsearch $flow(stages) $stage] >= [lsearch $flow(stages) drt]} {
  extract_corners $flow(dir)/timing_$mode
} else {
  set_wire_estimates
  estimate_parasitics -placement
}
puts "TIMING $stage $mode: [slack_summary]"
with_output_to_variable text {
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end
  report_checks -path_delay max -sort_by_slack -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -sort_by_slack -fields {slew capacitance fanout} -digits 3
  check_setup -verbose
}
set report [open $flow(reports)/timing_${stage}_$mode.txt w]
puts $report $text
close $report
