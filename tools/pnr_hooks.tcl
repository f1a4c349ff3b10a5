# laypnr's tree builder spends skew on data paths unless a limit bounds it, and sign-off holds the port
# registers to 2% of the period from their mean arrival.
proc hook_clock_tree {} {
  set period [get_property [lindex [all_clocks] 0] period]
  return [list -max_skew [expr {0.02 * $period}]]
}
