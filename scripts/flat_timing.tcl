source scripts/flat_design.tcl

proc slack {value} {
  if {abs($value) > 1e6} {
    return none
  }
  return [format %.3f $value]
}

set figures [list \
  setup_wns [slack [worst_slack -max]] setup_tns [slack [total_negative_slack -max]] \
  hold_wns [slack [worst_slack -min]] hold_tns [slack [total_negative_slack -min]]]
puts "FLAT RESULT $mode $corner $figures"

set report [open $::env(REPORT) w]
puts $report "$mode $corner $figures"
foreach check {max min} {
  with_output_to_variable text {
    report_checks -path_delay $check -group_path_count 10 -format end
    report_checks -path_delay $check -fields {slew capacitance fanout} -digits 3
  }
  puts $report $text
}
close $report
